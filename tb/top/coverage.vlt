`verilator_config
// Leave the testbench, its probes and the primitive models out of the line points
coverage_off -file "tb/*"
