# One pin of the abstract moved by 0.192 um along the north edge
s/RECT  194.208 249.89 194.232 250.29/RECT  194.400 249.89 194.424 250.29/
