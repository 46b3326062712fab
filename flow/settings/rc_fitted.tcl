# Path fit by scripts/fit_rc_paths.py to the setup slack of run 12's 500 worst endpoints, with the total capacitance
# held to the extraction (runs/r13_path_fit.rst); typed in from that record to four digits, since the routed
# database it was fitted to is not kept. M1 and the placement estimate keep the values of the fit before it.
# Layer   ohm/um  change   fF/um  change
#   M2    20.31  +25.9%  0.0590  -39.6%
#   M3    63.95  +76.5%  0.2010  +33.8%
#   M4    25.23  +39.0%  0.1343  -18.2%
#   M5    24.80  +29.0%  0.1378  -21.0%
#   M6    13.91   +1.1%  0.2317  +42.3%
#   M7    13.72  +10.9%  0.1995   +5.1%
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1.00000E-10
set_layer_rc -layer M2 -resistance 2.03100E-02 -capacitance 5.90000E-02
set_layer_rc -layer M3 -resistance 6.39500E-02 -capacitance 2.01000E-01
set_layer_rc -layer M4 -resistance 2.52300E-02 -capacitance 1.34300E-01
set_layer_rc -layer M5 -resistance 2.48000E-02 -capacitance 1.37800E-01
set_layer_rc -layer M6 -resistance 1.39100E-02 -capacitance 2.31700E-01
set_layer_rc -layer M7 -resistance 1.37200E-02 -capacitance 1.99500E-01
set_wire_rc -signal -resistance 2.24483E-02 -capacitance 1.68293E-01
set_wire_rc -clock -resistance 2.40825E-02 -capacitance 1.54235E-01
