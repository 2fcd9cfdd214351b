# Supply pins of new cells

# Connect the cells that this step added, since repair and scan add them without supplies
global_connect
