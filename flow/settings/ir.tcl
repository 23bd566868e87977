# mbist on all 28 macros at once, at the specification's power per macro
set mbist_macro_power {fakeregfile_128x64 3.5e-3 fakeram7_128x64 2.5e-3}
set ir_corner typical
