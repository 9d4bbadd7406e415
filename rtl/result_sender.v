module result_sender #(
    parameter WIDTH = 341
) (
    input  wire                clk,
    input  wire                reset_n,
    input  wire                compute_reset_n,
    input  wire                fabric_reset_n,
    input  wire                scan_en,
    input  wire                result_valid,
    input  wire [WIDTH-17:0]   result,
    input  wire                acknowledge,
    output reg                 request,
    output wire [WIDTH-1:0]    held_result
);

    wire compute_running;
    wire fabric_running;
    wire acknowledge_sync;

    synchronizer #(.WIDTH(1)) u_compute_sync (
        .clk(clk),
        .rst_n(reset_n),
        .d(compute_reset_n),
        .q(compute_running)
    );

    synchronizer #(.WIDTH(1)) u_fabric_sync (
        .clk(clk),
        .rst_n(reset_n),
        .d(fabric_reset_n),
        .q(fabric_running)
    );

    synchronizer #(.WIDTH(1)) u_acknowledge_sync (
        .clk(clk),
        .rst_n(reset_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    // sequence number
    wire sequence_clk;
    reg [15:0] sequence_count;

    wire [15:0] sequence_next = sequence_count + 16'd1;

    clock_gate u_sequence_gate (
        .clk(clk),
        .enable(result_valid),
        .test_enable(scan_en),
        .gated_clk(sequence_clk)
    );

    always @(posedge sequence_clk or negedge compute_reset_n) begin
        if (!compute_reset_n)
            sequence_count <= 16'd0;
        else
            sequence_count <= sequence_next;
    end

    // capture and confirmation
    // the set comes from registers that rst_clk_n clears asynchronously, and this side does
    // not reset with them. a captured set waits for the bus only once compute_running shows
    // that the reset was still released one cycle after the capture, so a torn capture is
    // never offered. capture is free of the handshake, so a set that arrives while the one
    // before is still in flight waits and follows it. a set that arrives while the register
    // block is in reset is not sent, and one that arrives while another waits replaces it.
    reg [2:0] confirming;
    reg       waiting;
    reg       loading;

    wire capture = result_valid & fabric_running;
    wire idle = ~request & ~loading & ~acknowledge_sync;
    wire load = waiting & idle;

    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            confirming <= 3'b000;
            waiting <= 1'b0;
        end else begin
            confirming[0] <= capture;
            confirming[1] <= confirming[0] & compute_running & ~capture;
            confirming[2] <= confirming[1] & compute_running & ~capture;
            if (capture)
                waiting <= 1'b0;
            else if (confirming[2] & compute_running)
                waiting <= 1'b1;
            else if (load)
                waiting <= 1'b0;
        end
    end

    // handshake
    // the bus is loaded one cycle ahead of the request, so it has settled a full clk period
    // before the receiver can see the request.
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            loading <= 1'b0;
            request <= 1'b0;
        end else begin
            loading <= load;
            if (loading)
                request <= 1'b1;
            else if (acknowledge_sync)
                request <= 1'b0;
        end
    end

    // captured and held sets
    wire captured_clk;
    wire bus_clk;
    reg [WIDTH-1:0] captured;
    reg [WIDTH-1:0] bus;

    clock_gate u_captured_gate (
        .clk(clk),
        .enable(capture),
        .test_enable(scan_en),
        .gated_clk(captured_clk)
    );

    clock_gate u_bus_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(bus_clk)
    );

    always @(posedge captured_clk or negedge reset_n) begin
        if (!reset_n)
            captured <= {WIDTH{1'b0}};
        else
            captured <= {result, sequence_next};
    end

    always @(posedge bus_clk or negedge reset_n) begin
        if (!reset_n)
            bus <= {WIDTH{1'b0}};
        else
            bus <= captured;
    end

    assign held_result = bus;

endmodule
