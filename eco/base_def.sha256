613ce0a57417a5b2969c06356c03823ed6f220027d5d5243bc3e2504bdbfebc5  final DEF of the released base, written by make eco-base-record
