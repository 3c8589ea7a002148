# wrap detected on the wrong top bits
s/3'b011/3'b010/
