# port and repair buffers added since the grid was built
global_connect
