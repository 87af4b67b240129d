// Check byte of a 64-bit word in the bank's Hsiao (72,64) code.
module itree_bank_secded_encode (
    input  wire [63:0] data,
    output wire [7:0]  check
);

    // Weight-3 columns for bits 0 to 55, weight-5 columns for the MAC byte
    localparam [63:0] ROW0 = 64'hf1000000001fffff;
    localparam [63:0] ROW1 = 64'he300000fffe0003f;
    localparam [63:0] ROW2 = 64'hc7003ff003e007c1;
    localparam [63:0] ROW3 = 64'h8f0fc0f03c207842;
    localparam [63:0] ROW4 = 64'h1f71c711c4438884;
    localparam [63:0] ROW5 = 64'h3eb65926488c9108;
    localparam [63:0] ROW6 = 64'h7cdaaa4a91152210;
    localparam [63:0] ROW7 = 64'hf8ed348d221a4420;

    assign check[0] = ^(data & ROW0);
    assign check[1] = ^(data & ROW1);
    assign check[2] = ^(data & ROW2);
    assign check[3] = ^(data & ROW3);
    assign check[4] = ^(data & ROW4);
    assign check[5] = ^(data & ROW5);
    assign check[6] = ^(data & ROW6);
    assign check[7] = ^(data & ROW7);

endmodule
