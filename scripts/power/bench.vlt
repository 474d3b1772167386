// Netlist bench blocks

`verilator_config
hier_block -module "ipm"
