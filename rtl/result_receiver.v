module result_receiver #(
    parameter WIDTH = 341
) (
    input  wire             hclk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             hold,
    input  wire             request,
    input  wire [WIDTH-1:0] held_result,
    output reg              acknowledge,
    output wire [WIDTH-1:0] result,
    output reg              set_valid
);

    wire request_sync;

    synchronizer #(.WIDTH(1)) u_request_sync (
        .clk(hclk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    // settling after reset
    // the sender sees ahb_hresetn through a synchronizer on clk, so for up to three clk
    // cycles after the reset ends it can still be cleared or still hold a request that was
    // answered before the reset. requests sampled in the first two cycles are ignored.
    reg [1:0] settle_count;
    reg       settled;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 2'd0;
            settled <= 1'b0;
        end else begin
            if (settle_count != 2'd3)
                settle_count <= settle_count + 2'd1;
            settled <= (settle_count == 2'd3);
        end
    end

    // handshake, held while the compute domain is in reset
    wire take = request_sync & ~acknowledge & settled & ~hold;

    always @(posedge hclk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            set_valid <= 1'b0;
        end else begin
            if (take)
                acknowledge <= 1'b1;
            else if (!request_sync && !hold)
                acknowledge <= 1'b0;
            if (take)
                set_valid <= 1'b1;
        end
    end

    // result registers
    wire result_clk;
    reg [WIDTH-1:0] result_register;

    clock_gate u_result_gate (
        .clk(hclk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n)
            result_register <= {WIDTH{1'b0}};
        else
            result_register <= held_result;
    end

    assign result = result_register;

endmodule
