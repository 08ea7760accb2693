`verilator_config

// One copy of the partition for its four instances
no_inline -module "xtc_part"
