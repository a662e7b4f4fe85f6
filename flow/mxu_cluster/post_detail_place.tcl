# Supplies of the cells that repair added since global placement
global_connect
