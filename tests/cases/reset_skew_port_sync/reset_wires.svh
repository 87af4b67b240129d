// RESET WIRES
// The reset controller of the patched copy, with its own rst_n pairs for the sequencer and the ports.
localparam int RESET_WIRES = 6;

`RESET_WIRE(0, dut.u_reset_ctrl.u_por_sync, por_n, ASYNC)
`RESET_WIRE(1, dut.u_reset_ctrl.u_rst_sync, rst_n, ASYNC)
`RESET_WIRE(2, dut.u_reset_ctrl.u_por_west_sync, por_n, ASYNC)
`RESET_WIRE(3, dut.u_reset_ctrl.u_rst_west_sync, rst_n, ASYNC)
`RESET_WIRE(4, dut.u_reset_ctrl.u_por_port_sync, por_n, ASYNC)
`RESET_WIRE(5, dut.u_reset_ctrl.u_rst_port_sync, rst_n, ASYNC)
