module settings_receiver #(
    parameter WIDTH = 27
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             request,
    input  wire [WIDTH-1:0] held_settings,
    input  wire             compute_idle,
    output reg              acknowledge,
    output reg              wanted,
    output wire [WIDTH-1:0] settings,
    output reg              restart,
    output reg              ready
);

    localparam SETTLE_CYCLES = 4'd11;

    wire request_sync;

    synchronizer #(.WIDTH(1)) u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    // settling after reset
    // the sender sees this domain's reset through a synchronizer on hclk, so for up to three
    // hclk cycles after rst_n rises it can still be cleared or still hold a request that was
    // answered before the reset. requests sampled in that time are ignored.
    reg [3:0] settle_count;

    wire settled = (settle_count == SETTLE_CYCLES);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            settle_count <= 4'd0;
        else if (!settled)
            settle_count <= settle_count + 4'd1;
    end

    // handshake
    wire take = request_sync & ~acknowledge & settled & compute_idle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            wanted <= 1'b0;
            restart <= 1'b0;
            ready <= 1'b0;
        end else begin
            if (take)
                acknowledge <= 1'b1;
            else if (!request_sync)
                acknowledge <= 1'b0;
            wanted <= ~(ready | take);
            restart <= take;
            if (take)
                ready <= 1'b1;
        end
    end

    // settings in force
    wire settings_clk;
    reg [WIDTH-1:0] settings_register;

    clock_gate u_settings_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    always @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n)
            settings_register <= {WIDTH{1'b0}};
        else
            settings_register <= held_settings;
    end

    assign settings = settings_register;

endmodule
