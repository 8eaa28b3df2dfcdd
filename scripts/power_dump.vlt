`verilator_config

// Trace only the block under the bench
tracing_off -scope "power_dump.*"
tracing_on -scope "power_dump.bench.dut.*"
