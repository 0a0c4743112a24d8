`verilator_config
// The PDK's cell models are only read for the clock gate cell.
lint_off -file "*/platforms/asap7/verilog/stdcell/*"
