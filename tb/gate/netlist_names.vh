// the board model needs the FPGA's DQ direction, which the flattened netlist keeps only as the
// tristate register of the pin's I/O cell (high while the pin is not driven)
`define SDRAM_DQ_DRIVE (!dut.\store.controller.g_dq[0].pin.tristate_q )
