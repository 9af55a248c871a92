e0b6876b5c6cf1c6a1ea40f3e0afbe7d030e07cacdede0a3ae1aca4bfdbb5bcd  final DEF of the released base, written by make eco-base-record
