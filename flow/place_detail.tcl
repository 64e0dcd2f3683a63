# Port, tie and repair buffers added since the power grid join the supplies
global_connect
