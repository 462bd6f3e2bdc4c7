f6c307581a72317523228cb40e69dca771672208462e0e3a6324613ab4a68b1d  6_final.def
451b70fc8c9524bbbf47f9255e50c32acf14eecf99b08ad5a2071ee4be8f4845  6_final.odb
