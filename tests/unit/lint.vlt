`verilator_config
// The clock gate's simulation model writes its latch with a nonblocking assignment
lint_off -rule COMBDLY -file "*tb/ICGx1_ASAP7_75t_L.sv"
