// RESET WIRES
// Every synchronizer that por_n or rst_n reaches in the block, with the way it takes its input.
localparam int RESET_WIRES = 5;

`RESET_WIRE(0, dut.u_reset_ctrl.u_por_sync, por_n, ASYNC)
`RESET_WIRE(1, dut.u_reset_ctrl.u_rst_sync, rst_n, SAMPLED)
`RESET_WIRE(2, dut.u_reset_ctrl.u_por_west_sync, por_n, ASYNC)
`RESET_WIRE(3, dut.u_reset_ctrl.u_rst_west_sync, rst_n, ASYNC)
`RESET_WIRE(4, dut.u_reset_ctrl.u_por_port_sync, por_n, ASYNC)
