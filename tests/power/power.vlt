`verilator_config

// Trace only the design
tracing_off -file "*/tb/mrr_top_tb.sv"
tracing_off -file "*/tests/power/power_tb.sv"
