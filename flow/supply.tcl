# Supply connections

# Join the cells that this step added to the supply nets, since the flow connects them only at the end
global_connect
