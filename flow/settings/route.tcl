# fill, one set for each threshold flavour
set fill_families {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
