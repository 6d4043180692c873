s/^\(set_layer_rc -layer Metal3 -resistance 1\.54329E-03 -capacitance\) 1\.82832E-04$/\1 1.40000E-04/
