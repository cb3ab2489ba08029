# Supplies of added cells

# Join the cells that repair and legalization added since the power grid
global_connect
