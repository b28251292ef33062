# LEF with a SHAPE statement in its first signal pin, which the drop-in comparison does not read
0,/^    USE SIGNAL ;$/s//    USE SIGNAL ;\n    SHAPE ABUTMENT ;/
