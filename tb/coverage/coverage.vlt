`verilator_config

// with line coverage in this file, Verilator 5.046 builds a model whose store reads come back
// as zero (every result limb differs in the top-level and engine testbenches), so it is not
// instrumented and its lines are not counted
coverage_off -file "*rtl/core/fexp_store.sv"
