# PARTITION VIEWS
# The partition is read as a hardened block, from the partition flow's views
# once they exist, else from the early abstract in our own build folder
RTR_TOP_PORT_VIEWS ?= $(firstword $(patsubst %/rtr_port.lef,%,$(wildcard \
  $(RTR_TOP_ROOT)/build/rtr_port/results/ihp-sg13g2/rtr_port/eco/rtr_port.lef \
  $(RTR_TOP_BUILD)/port/results/ihp-sg13g2/rtr_port/base/rtr_port.lef)))
