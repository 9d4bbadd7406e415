module settings_sender #(
    parameter WIDTH = 27
) (
    input  wire             hclk,
    input  wire             reset_n,
    input  wire             fabric_reset_n,
    input  wire             scan_en,
    input  wire             commit,
    input  wire [WIDTH-1:0] commit_settings,
    input  wire             acknowledge,
    input  wire             wanted,
    output reg              request,
    output wire [WIDTH-1:0] held_settings,
    output wire             pending
);

    wire fabric_running;
    wire acknowledge_sync;
    wire wanted_sync;

    // the fabric reset is sampled without a reset of its own, so that it reads 1 two edges
    // after ahb_hresetn is released, while the rest of this side may still be in reset
    synchronizer #(.WIDTH(1)) u_fabric_sync (
        .clk(hclk),
        .rst_n(1'b1),
        .d(fabric_reset_n),
        .q(fabric_running)
    );

    synchronizer #(.WIDTH(1)) u_acknowledge_sync (
        .clk(hclk),
        .rst_n(reset_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    synchronizer #(.WIDTH(1)) u_wanted_sync (
        .clk(hclk),
        .rst_n(reset_n),
        .d(wanted),
        .q(wanted_sync)
    );

    // commit confirmation
    // the commit comes from registers that ahb_hresetn clears asynchronously, and this side
    // does not reset with them. the staged copy is used only once fabric_running shows that
    // the reset was still released one cycle after the write, so a torn capture is dropped.
    // the first stage and the staged copy take a commit even while the rest of this side is
    // still in reset, so a commit in the first cycle after ahb_hresetn ends is kept. the first
    // stage resets with the register block, and the staged copy is read only after a commit.
    reg             staging_first;
    reg [2:1]       staging;
    reg             held;
    reg             loading;
    reg             carries_commit;
    reg [WIDTH-1:0] staged;
    reg [WIDTH-1:0] committed;
    reg [WIDTH-1:0] bus;

    wire confirm = staging[2] & fabric_running;
    wire idle = ~request & ~loading & ~acknowledge_sync;
    wire start = idle & ~staging_first & ~(|staging) & (held | wanted_sync);

    always @(posedge hclk or negedge fabric_reset_n) begin
        if (!fabric_reset_n)
            staging_first <= 1'b0;
        else
            staging_first <= commit;
    end

    always @(posedge hclk or negedge reset_n) begin
        if (!reset_n) begin
            staging <= 2'b00;
            held <= 1'b0;
        end else begin
            staging[1] <= staging_first & fabric_running & ~commit;
            staging[2] <= staging[1] & fabric_running & ~commit;
            if (confirm)
                held <= 1'b1;
            else if (start)
                held <= 1'b0;
        end
    end

    // handshake
    // the bus is loaded one cycle ahead of the request, so it has settled a full hclk
    // period before the receiver can see the request.
    always @(posedge hclk or negedge reset_n) begin
        if (!reset_n) begin
            loading <= 1'b0;
            request <= 1'b0;
            carries_commit <= 1'b0;
        end else begin
            loading <= start;
            if (start)
                carries_commit <= held;
            if (loading)
                request <= 1'b1;
            else if (acknowledge_sync)
                request <= 1'b0;
        end
    end

    assign pending = staging_first | (|staging) | held | (carries_commit & ~idle);

    // settings registers
    wire staged_clk;
    wire committed_clk;
    wire bus_clk;

    clock_gate u_staged_gate (
        .clk(hclk),
        .enable(commit),
        .test_enable(scan_en),
        .gated_clk(staged_clk)
    );

    clock_gate u_committed_gate (
        .clk(hclk),
        .enable(confirm),
        .test_enable(scan_en),
        .gated_clk(committed_clk)
    );

    clock_gate u_bus_gate (
        .clk(hclk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(bus_clk)
    );

    always @(posedge staged_clk)
        staged <= commit_settings;

    always @(posedge committed_clk or negedge reset_n) begin
        if (!reset_n)
            committed <= {WIDTH{1'b0}};
        else
            committed <= staged;
    end

    always @(posedge bus_clk or negedge reset_n) begin
        if (!reset_n)
            bus <= {WIDTH{1'b0}};
        else
            bus <= committed;
    end

    assign held_settings = bus;

endmodule
