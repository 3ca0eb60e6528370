# Repair buffers join the supplies
global_connect
