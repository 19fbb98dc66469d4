`verilator_config
no_inline -module "dgr_tile"
