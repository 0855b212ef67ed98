# SLICE GEOMETRY (um)
set bank_master fakeram_256x64
set residual_master fakeregfile_128x64
set bank_gap 1.08                  ;# between the two stacked channel banks
set pin_face_keepout 3.24          ;# soft blockage in front of every macro pin face

# POWER GRID (um)
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 2.7
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.8
set m6_offset 5.4

# PINS
set pin_layer M5
set pin_group_gap 1.0              ;# empty span between pin groups
