f1bfd199e67fc5eb2dd5ecb6bdc568fd1d958e17d2c65348655f8ee2ddba66fe  final DEF of the released base, written by make eco-base-record
