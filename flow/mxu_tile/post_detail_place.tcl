# Supplies of the buffers that repair added before legalization
global_connect
