// Corrects one bit and flags two in a stored 64-bit word and its check byte.
module itree_bank_secded_decode (
    input  wire [63:0] data,
    input  wire [7:0]  check,
    output wire [63:0] corrected_data,
    output wire [7:0]  corrected_check,
    output wire        uncorrectable
);

    localparam [63:0] ROW0 = 64'hf1000000001fffff;
    localparam [63:0] ROW1 = 64'he300000fffe0003f;
    localparam [63:0] ROW2 = 64'hc7003ff003e007c1;
    localparam [63:0] ROW3 = 64'h8f0fc0f03c207842;
    localparam [63:0] ROW4 = 64'h1f71c711c4438884;
    localparam [63:0] ROW5 = 64'h3eb65926488c9108;
    localparam [63:0] ROW6 = 64'h7cdaaa4a91152210;
    localparam [63:0] ROW7 = 64'hf8ed348d221a4420;

    wire [7:0]  expected;
    wire [7:0]  syndrome;
    wire [63:0] data_flip;
    wire [7:0]  check_flip;

    itree_bank_secded_encode u_encode (
        .data  (data),
        .check (expected)
    );

    assign syndrome = expected ^ check;

    // SYNDROME MATCH
    genvar j;
    generate
        for (j = 0; j < 64; j = j + 1) begin : g_data_bit
            assign data_flip[j] = (syndrome == {ROW7[j], ROW6[j], ROW5[j], ROW4[j], ROW3[j], ROW2[j], ROW1[j], ROW0[j]});
        end
        for (j = 0; j < 8; j = j + 1) begin : g_check_bit
            assign check_flip[j] = (syndrome == (8'd1 << j));
        end
    endgenerate

    assign corrected_data = data ^ data_flip;
    assign corrected_check = check ^ check_flip;
    assign uncorrectable = (syndrome != 8'd0) && !(|data_flip) && !(|check_flip);

endmodule
