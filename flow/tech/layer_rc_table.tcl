# Layer RC table
# Resistance in kohm per um (kohm per cut for vias), capacitance in fF per um.
# Replace these values with the fit from the OpenRCX correlation run.

# Routing layers: resistance, capacitance
# M1 to M7 are the platform's own correlation fit. Its M1 capacitance fitted
# negative, so it is held at a tiny positive value.
set layer_rc {
  M1 {7.04175e-02 1.0e-10}
  M2 {4.62311e-02 1.84542e-01}
  M3 {3.63251e-02 1.53955e-01}
  M4 {2.03083e-02 1.89434e-01}
  M5 {1.93005e-02 1.71593e-01}
  M6 {1.18619e-02 1.76146e-01}
  M7 {1.25311e-02 1.47030e-01}
  M8 {8.44656e-03 1.53e-01}
  M9 {8.89465e-03 1.53e-01}
}
# M8 and M9 carry only supply straps. Their resistance is the extraction rules'
# own value. Their capacitance is the rules' value at minimum pitch, scaled by
# 0.63, the mean ratio of fitted to rule capacitance on M4 to M7.

# Via resistance per cut
set via_rc {
  V1 1.72e-02
  V2 1.72e-02
  V3 1.72e-02
  V4 1.18e-02
  V5 1.18e-02
  V6 8.20e-03
  V7 8.20e-03
  V8 6.30e-03
}

# Wire estimates before routing
# Signal wires take the platform's fitted mix of M2 to M7. Clock wires run on
# M5 to M7 and take the mean of those layers, about 15 ohm per um against the
# platform's 51.
set signal_wire_rc {3.23151e-02 1.73323e-01}
set clock_wire_layers {M5 M6 M7}
