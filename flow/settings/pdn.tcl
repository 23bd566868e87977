# rails and straps
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 5.4
set macro_strap_width 0.408
set macro_strap_pitch 1.8
set macro_strap_offset 1.0
set m6_width 0.544
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.16
set m7_pitch 3.6
set mesh_width 2.0
set mesh_spacing 1.0
set mesh_pitch 6.25
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# bumps and drop
set bump_pitch 50.0
set bump_size 16.0
set corner_bump_nets {VDD VSS}
set supply_volts 0.7
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
