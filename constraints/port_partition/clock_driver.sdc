# Partition clock driver

# The timing views are written without this file, because the driver would count into every arc.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
