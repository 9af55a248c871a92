87a478774eae6b243fb8cba4847dd6d3c2b31470e137954f19b40e4f879cec53  final DEF of the released base, written by make eco-base-record
