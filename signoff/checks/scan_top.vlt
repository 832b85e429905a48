`verilator_config

// The tile is built once and shared by its eight instances
hier_block -module "fdtd_tile"
