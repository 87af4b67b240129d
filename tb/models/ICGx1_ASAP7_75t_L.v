// Behavioural model of the kit's clock gate, for the project's own simulator runs.
module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

    reg enabled;

    always @(CLK or ENA or SE) begin
        if (!CLK)
            enabled = ENA | SE;
    end

    assign GCLK = CLK & enabled;

endmodule
