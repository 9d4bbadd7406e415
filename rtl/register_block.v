module register_block #(
    parameter LAGS = 1
) (
    input  wire                   hclk,
    input  wire                   ahb_hresetn,
    input  wire                   ahb_hsel,
    input  wire [11:0]            ahb_haddr,
    input  wire [1:0]             ahb_htrans,
    input  wire                   ahb_hwrite,
    input  wire [2:0]             ahb_hsize,
    input  wire [2:0]             ahb_hburst,
    input  wire [3:0]             ahb_hprot,
    input  wire [31:0]            ahb_hwdata,
    input  wire                   ahb_hready,
    output wire [31:0]            ahb_hrdata,
    output wire                   ahb_hreadyout,
    output wire                   ahb_hresp,
    input  wire                   rst_hclk_n,
    input  wire                   clk,
    input  wire                   rst_clk_n,
    input  wire                   hresetn_clk_n,
    input  wire                   scan_en,
    input  wire                   scan_mode,
    output wire                   cfg_mode,
    output wire [2:0]             cfg_k,
    output wire [7:0]             cfg_window,
    output wire [14:0]            cfg_delay,
    output wire                   restart,
    output wire                   ready,
    input  wire                   compute_idle,
    input  wire                   result_valid,
    input  wire [63:0]            result_estimate,
    input  wire [4*17-1:0]        result_readout,
    input  wire [4*LAGS*16-1:0]   result_profile,
    input  wire                   result_window_full
);

    localparam SETTINGS_WIDTH = 27;
    localparam SHADOW_WIDTH = 64 + 4 * 17 + 4 * LAGS * 16;
    localparam RESULT_WIDTH = 16 + SHADOW_WIDTH + 1;
    localparam [4:0] LAG_COUNT = LAGS[4:0];

    localparam [9:0] INDEX_CONTROL = 10'd0;
    localparam [9:0] INDEX_DELAY = 10'd1;
    localparam [9:0] INDEX_COMMIT = 10'd2;
    localparam [9:0] INDEX_STATUS = 10'd3;
    localparam [9:0] INDEX_SEQUENCE = 10'd4;
    localparam [9:0] INDEX_ESTIMATE_01 = 10'd5;
    localparam [9:0] INDEX_ESTIMATE_23 = 10'd6;
    localparam [9:0] INDEX_CONFIGURATION = 10'd7;

    // build configuration: revision 1.2, window depth 256, five antennas, LAGS
    localparam [31:0] CONFIGURATION = {4'd1, 4'd2, 4'd0, 12'd256, 4'd5, LAG_COUNT[3:0]};

    // sender resets
    // each sender is cleared only while both domains are in reset, so that either domain can be
    // reset alone and still receive the last commit or the last set from the other.
    wire settings_reset_n;
    wire result_reset_n;

    reset_combiner u_settings_reset (
        .clk(hclk),
        .first_n(ahb_hresetn),
        .second_n(rst_hclk_n),
        .scan_mode(scan_mode),
        .rst_n(settings_reset_n)
    );

    reset_combiner u_result_reset (
        .clk(clk),
        .first_n(rst_clk_n),
        .second_n(hresetn_clk_n),
        .scan_mode(scan_mode),
        .rst_n(result_reset_n)
    );

    // address phase
    wire [9:0] address_index = ahb_haddr[11:2];
    wire address_taken = ahb_hsel & ahb_hready & ahb_htrans[1];
    wire profile_mapped = (address_index[9:4] == 6'd1) & ({3'd0, address_index[1:0]} < LAG_COUNT);
    wire readout_mapped = (address_index[9:2] == 8'd2);
    wire low_mapped = (address_index[9:3] == 7'd0);
    wire address_mapped = low_mapped | readout_mapped | profile_mapped;
    wire address_error = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0) | ~address_mapped;

    reg       data_active;
    reg       data_write;
    reg [9:0] data_index;
    reg       error_first;
    reg       error_second;

    always @(posedge hclk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            data_active <= 1'b0;
            data_write <= 1'b0;
            data_index <= 10'd0;
            error_first <= 1'b0;
            error_second <= 1'b0;
        end else begin
            data_active <= address_taken & ~address_error;
            error_first <= address_taken & address_error;
            error_second <= error_first;
            if (address_taken) begin
                data_write <= ahb_hwrite;
                data_index <= address_index;
            end
        end
    end

    assign ahb_hreadyout = ~error_first;
    assign ahb_hresp = error_first | error_second;

    // data phase
    wire data_read = data_active & ~data_write;
    wire control_write = data_active & data_write & (data_index == INDEX_CONTROL);
    wire delay_write = data_active & data_write & (data_index == INDEX_DELAY);
    wire commit = data_active & data_write & (data_index == INDEX_COMMIT) & ahb_hwdata[0];
    wire sequence_read = data_read & (data_index == INDEX_SEQUENCE);

    // control and delay
    wire control_clk;
    wire delay_clk;
    reg        control_mode;
    reg [2:0]  control_k;
    reg [7:0]  control_window;
    reg [14:0] delay;
    reg        uncommitted;

    clock_gate u_control_gate (
        .clk(hclk),
        .enable(control_write),
        .test_enable(scan_en),
        .gated_clk(control_clk)
    );

    clock_gate u_delay_gate (
        .clk(hclk),
        .enable(delay_write),
        .test_enable(scan_en),
        .gated_clk(delay_clk)
    );

    always @(posedge control_clk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            control_mode <= 1'b0;
            control_k <= 3'd0;
            control_window <= 8'd0;
        end else begin
            control_mode <= ahb_hwdata[0];
            control_k <= ahb_hwdata[6:4];
            control_window <= ahb_hwdata[15:8];
        end
    end

    always @(posedge delay_clk or negedge ahb_hresetn) begin
        if (!ahb_hresetn) begin
            delay <= 15'd0;
        end else begin
            delay[2:0] <= ahb_hwdata[2:0];
            delay[5:3] <= ahb_hwdata[6:4];
            delay[8:6] <= ahb_hwdata[10:8];
            delay[11:9] <= ahb_hwdata[14:12];
            delay[14:12] <= ahb_hwdata[18:16];
        end
    end

    always @(posedge hclk or negedge ahb_hresetn) begin
        if (!ahb_hresetn)
            uncommitted <= 1'b1;
        else if (commit)
            uncommitted <= 1'b0;
    end

    // settings crossing
    wire                      settings_request;
    wire                      settings_acknowledge;
    wire                      settings_wanted;
    wire                      commit_pending;
    wire [SETTINGS_WIDTH-1:0] held_settings;
    wire [SETTINGS_WIDTH-1:0] settings;

    settings_sender #(.WIDTH(SETTINGS_WIDTH)) u_settings_sender (
        .hclk(hclk),
        .reset_n(settings_reset_n),
        .fabric_reset_n(ahb_hresetn),
        .scan_en(scan_en),
        .commit(commit),
        .commit_settings({control_mode, control_k, control_window, delay}),
        .acknowledge(settings_acknowledge),
        .wanted(settings_wanted),
        .request(settings_request),
        .held_settings(held_settings),
        .pending(commit_pending)
    );

    settings_receiver #(.WIDTH(SETTINGS_WIDTH)) u_settings_receiver (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .request(settings_request),
        .held_settings(held_settings),
        .compute_idle(compute_idle),
        .acknowledge(settings_acknowledge),
        .wanted(settings_wanted),
        .settings(settings),
        .restart(restart),
        .ready(ready)
    );

    assign cfg_mode = settings[26];
    assign cfg_k = settings[25:23];
    assign cfg_window = settings[22:15];
    assign cfg_delay = settings[14:0];

    // compute domain state
    wire compute_ready;

    synchronizer #(.WIDTH(1)) u_ready_sync (
        .clk(hclk),
        .rst_n(settings_reset_n),
        .d(ready),
        .q(compute_ready)
    );

    // result crossing
    wire                    result_request;
    wire                    result_acknowledge;
    wire                    set_valid;
    wire [RESULT_WIDTH-1:0] held_result;
    wire [RESULT_WIDTH-1:0] result;

    result_sender #(.WIDTH(RESULT_WIDTH)) u_result_sender (
        .clk(clk),
        .reset_n(result_reset_n),
        .compute_reset_n(rst_clk_n),
        .fabric_reset_n(hresetn_clk_n),
        .scan_en(scan_en),
        .result_valid(result_valid),
        .result({result_window_full, result_profile, result_readout, result_estimate}),
        .acknowledge(result_acknowledge),
        .request(result_request),
        .held_result(held_result)
    );

    result_receiver #(.WIDTH(RESULT_WIDTH)) u_result_receiver (
        .hclk(hclk),
        .rst_n(ahb_hresetn),
        .scan_en(scan_en),
        .hold(~compute_ready),
        .request(result_request),
        .held_result(held_result),
        .acknowledge(result_acknowledge),
        .result(result),
        .set_valid(set_valid)
    );

    wire [15:0] result_sequence = result[15:0];
    wire        window_full = result[RESULT_WIDTH-1];

    // read shadow
    wire shadow_clk;
    reg [SHADOW_WIDTH-1:0] shadow;

    clock_gate u_shadow_gate (
        .clk(hclk),
        .enable(sequence_read),
        .test_enable(scan_en),
        .gated_clk(shadow_clk)
    );

    always @(posedge shadow_clk or negedge ahb_hresetn) begin
        if (!ahb_hresetn)
            shadow <= {SHADOW_WIDTH{1'b0}};
        else
            shadow <= result[RESULT_WIDTH-2:16];
    end

    wire [63:0]          shadow_estimate = shadow[63:0];
    wire [4*17-1:0]      shadow_readout = shadow[64 +: 4 * 17];
    wire [4*LAGS*16-1:0] shadow_profile = shadow[64 + 4 * 17 +: 4 * LAGS * 16];

    // read data
    wire [4:0] status = {
        set_valid,
        uncommitted,
        window_full,
        commit_pending & ~uncommitted,
        ~compute_ready
    };

    wire [1:0] readout_select = data_index[1:0];
    wire [16:0] readout_word = shadow_readout[17 * readout_select +: 17];
    wire [4:0] profile_baseline = {3'd0, data_index[3:2]};
    wire [4:0] profile_lag = {3'd0, data_index[1:0]};
    wire [4:0] profile_select = profile_baseline * LAG_COUNT + profile_lag;
    wire [15:0] profile_word = shadow_profile[16 * profile_select +: 16];

    reg [31:0] read_word;

    always @(*) begin
        read_word = 32'd0;
        case (data_index)
            INDEX_CONTROL: read_word = {16'd0, control_window, 1'b0, control_k, 3'd0, control_mode};
            INDEX_DELAY: read_word = {13'd0, delay[14:12], 1'b0, delay[11:9], 1'b0, delay[8:6], 1'b0, delay[5:3], 1'b0, delay[2:0]};
            INDEX_STATUS: read_word = {27'd0, status};
            INDEX_SEQUENCE: read_word = {16'd0, result_sequence};
            INDEX_ESTIMATE_01: read_word = shadow_estimate[31:0];
            INDEX_ESTIMATE_23: read_word = shadow_estimate[63:32];
            INDEX_CONFIGURATION: read_word = CONFIGURATION;
            default: begin
                if (data_index[9:2] == 8'd2)
                    read_word = {{15{readout_word[16]}}, readout_word};
                else if (data_index[9:4] == 6'd1)
                    read_word = {16'd0, profile_word};
            end
        endcase
    end

    assign ahb_hrdata = data_read ? read_word : 32'd0;

endmodule
