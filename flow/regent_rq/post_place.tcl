# regent_rq supplies after placement

# Connect the supplies of port, repair and scan buffers added since the grid
global_connect
