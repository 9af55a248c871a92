6868ab988b0615f68e85bb98fdb51cdde109a17546dcb31d1d6ce8b0c333a46d  final DEF of the released base, written by make eco-base-record
