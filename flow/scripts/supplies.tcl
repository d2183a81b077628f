# Cells added since the grid was built get their supply pins connected.
global_connect
