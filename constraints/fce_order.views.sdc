# Timing views leave the input drivers to the top, whose port buffers drive these pins
set port_drivers 0
source constraints/fce_order.func.sdc
