// One output lane of the polyphase shaper.
// The NCO's row addresses the lane's own coefficient SRAM, whose read data is registered at the SRAM
// pins and again in each tap's slice, where it meets the tap window. Each tap multiplies its
// coefficient by the I and Q symbols (M1, M2), the sum tree adds the products at full precision
// (S1 to S3), and the result is rounded and saturated on its way to the sample port register.
module shaper_lane #(
    parameter TAPS = 16
) (
    input  wire                  clk_datapath,
    input  wire                  clk_sram,
    input  wire                  clk_readout,
    input  wire                  rst_readout,
    input  wire [3*(TAPS/2)-1:0] select,
    input  wire [19:0]           head0,
    input  wire [19:0]           head1,
    input  wire [5:0]            row,
    input  wire                  host_access,
    input  wire                  sram_enable,
    input  wire                  coef_write,
    input  wire [5:0]            coef_address,
    input  wire [12*TAPS-1:0]    coef_write_data,
    output wire [12*TAPS-1:0]    coef_read_data,
    output wire [11:0]           sample_i,
    output wire [11:0]           sample_q
);

    // Coefficient SRAM
    wire [5:0]   sram_address = host_access ? coef_address : row;
    wire [255:0] sram_write_data = {{(256-12*TAPS){1'b0}}, coef_write_data};
    wire [255:0] sram_read_data;

    sram_64x256 u_sram (
        .clk        (clk_sram),
        .enable     (sram_enable),
        .write      (coef_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (sram_read_data)
    );

    // Pin registers
    reg [12*TAPS-1:0] coef_pin_q;

    always @(posedge clk_readout) begin
        if (rst_readout) begin
            coef_pin_q <= {12*TAPS{1'b0}};
        end else begin
            coef_pin_q <= sram_read_data[12*TAPS-1:0];
        end
    end

    assign coef_read_data = coef_pin_q;

    // The row bits above the coefficients are written as zero
    wire unused_row_top = ^sram_read_data[255:12*TAPS];

    // Tap window
    wire [20*TAPS-1:0] taps;

    tap_window #(
        .TAPS (TAPS)
    ) u_window (
        .clk    (clk_datapath),
        .select (select),
        .head0  (head0),
        .head1  (head1),
        .taps   (taps)
    );

    // Products
    wire [22*TAPS-1:0] products_i;
    wire [22*TAPS-1:0] products_q;

    genvar t;

    generate
        for (t = 0; t < TAPS; t = t + 1) begin : g_tap
            tap_multiplier u_mult (
                .clk         (clk_datapath),
                .coefficient (coef_pin_q[12*t +: 12]),
                .sym_i       (taps[20*t+10 +: 10]),
                .sym_q       (taps[20*t +: 10]),
                .product_i   (products_i[22*t +: 22]),
                .product_q   (products_q[22*t +: 22])
            );
        end
    endgenerate

    // Sum, rounding and saturation
    wire [26:0] sum_i;
    wire [26:0] sum_q;

    sum_tree #(
        .TAPS (TAPS)
    ) u_sum (
        .clk        (clk_datapath),
        .products_i (products_i),
        .products_q (products_q),
        .sum_i      (sum_i),
        .sum_q      (sum_q)
    );

    round_saturate u_round (
        .sum_i    (sum_i),
        .sum_q    (sum_q),
        .sample_i (sample_i),
        .sample_q (sample_q)
    );

endmodule
