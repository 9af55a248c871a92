877918febf07315861e965f77cc93b7daa14a75f2467b20c84903361740b6425  final DEF of release 1.2, written by make eco-base-record
