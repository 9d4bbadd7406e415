module mendoza_ace #(
    parameter LAGS = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [79:0] fe_sample,
    input  wire        fe_sample_valid,
    output wire [63:0] fe_estimate,
    output wire        fe_estimate_valid,
    input  wire        hclk,
    input  wire        ahb_hresetn,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [2:0]  ahb_hburst,
    input  wire [3:0]  ahb_hprot,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire [31:0] ahb_hrdata,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // chains are stitched in the flow
    assign scan_out = 16'd0;

    // resets
    wire rst_clk_n;
    wire hresetn_clk_n;
    wire rst_hclk_n;

    reset_synchronizer u_reset_compute (
        .clk(clk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_clk_n)
    );

    // the fabric reset enters the clk domain from an hclk register, because the port carries
    // the 9 ns bus budget and could not meet the crossing bound on its own
    wire hresetn_hclk_n;

    reset_synchronizer u_reset_fabric (
        .clk(hclk),
        .rst_n(ahb_hresetn),
        .scan_mode(scan_mode),
        .rst_sync_n(hresetn_hclk_n)
    );

    reset_synchronizer u_reset_fabric_compute (
        .clk(clk),
        .rst_n(hresetn_hclk_n),
        .scan_mode(scan_mode),
        .rst_sync_n(hresetn_clk_n)
    );

    reset_synchronizer u_reset_compute_fabric (
        .clk(hclk),
        .rst_n(rst_n),
        .scan_mode(scan_mode),
        .rst_sync_n(rst_hclk_n)
    );

    // settings and results
    wire                 cfg_mode;
    wire [2:0]           cfg_k;
    wire [7:0]           cfg_window;
    wire [14:0]          cfg_delay;
    wire                 restart;
    wire                 ready;
    wire                 compute_idle;
    wire [4*17-1:0]      readout;
    wire [4*LAGS*16-1:0] profile;
    wire                 result_window_full;

    register_block #(
        .LAGS(LAGS)
    ) u_register_block (
        .hclk(hclk),
        .ahb_hresetn(ahb_hresetn),
        .ahb_hsel(ahb_hsel),
        .ahb_haddr(ahb_haddr),
        .ahb_htrans(ahb_htrans),
        .ahb_hwrite(ahb_hwrite),
        .ahb_hsize(ahb_hsize),
        .ahb_hburst(ahb_hburst),
        .ahb_hprot(ahb_hprot),
        .ahb_hwdata(ahb_hwdata),
        .ahb_hready(ahb_hready),
        .ahb_hrdata(ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp(ahb_hresp),
        .rst_hclk_n(rst_hclk_n),
        .clk(clk),
        .rst_clk_n(rst_clk_n),
        .hresetn_clk_n(hresetn_clk_n),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .cfg_mode(cfg_mode),
        .cfg_k(cfg_k),
        .cfg_window(cfg_window),
        .cfg_delay(cfg_delay),
        .restart(restart),
        .ready(ready),
        .compute_idle(compute_idle),
        .result_valid(fe_estimate_valid),
        .result_estimate(fe_estimate),
        .result_readout(readout),
        .result_profile(profile),
        .result_window_full(result_window_full)
    );

    // sample capture
    wire [79:0] captured_sample;
    wire        captured_valid;

    sample_capture u_sample_capture (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .ready(ready),
        .fe_sample(fe_sample),
        .fe_sample_valid(fe_sample_valid),
        .sample(captured_sample),
        .sample_valid(captured_valid)
    );

    // fine delays
    wire [79:0] delayed_sample;
    wire [4:0]  delayed_valid;

    fine_delay u_fine_delay_0 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .delay(cfg_delay[2:0]),
        .sample(captured_sample[15:0]),
        .sample_valid(captured_valid),
        .delayed(delayed_sample[15:0]),
        .delayed_valid(delayed_valid[0])
    );

    fine_delay u_fine_delay_1 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .delay(cfg_delay[5:3]),
        .sample(captured_sample[31:16]),
        .sample_valid(captured_valid),
        .delayed(delayed_sample[31:16]),
        .delayed_valid(delayed_valid[1])
    );

    fine_delay u_fine_delay_2 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .delay(cfg_delay[8:6]),
        .sample(captured_sample[47:32]),
        .sample_valid(captured_valid),
        .delayed(delayed_sample[47:32]),
        .delayed_valid(delayed_valid[2])
    );

    fine_delay u_fine_delay_3 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .delay(cfg_delay[11:9]),
        .sample(captured_sample[63:48]),
        .sample_valid(captured_valid),
        .delayed(delayed_sample[63:48]),
        .delayed_valid(delayed_valid[3])
    );

    fine_delay u_fine_delay_4 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .delay(cfg_delay[14:12]),
        .sample(captured_sample[79:64]),
        .sample_valid(captured_valid),
        .delayed(delayed_sample[79:64]),
        .delayed_valid(delayed_valid[4])
    );

    // modulation removal
    wire [39:0] removed_sample;
    wire [3:0]  removal_valid;

    modulation_removal u_modulation_removal_0 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .mode(cfg_mode),
        .sample(delayed_sample[15:0]),
        .sample_valid(delayed_valid[0]),
        .result(removed_sample[7:0]),
        .result_valid()
    );

    modulation_removal u_modulation_removal_1 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .mode(cfg_mode),
        .sample(delayed_sample[31:16]),
        .sample_valid(delayed_valid[1]),
        .result(removed_sample[15:8]),
        .result_valid(removal_valid[0])
    );

    modulation_removal u_modulation_removal_2 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .mode(cfg_mode),
        .sample(delayed_sample[47:32]),
        .sample_valid(delayed_valid[2]),
        .result(removed_sample[23:16]),
        .result_valid(removal_valid[1])
    );

    modulation_removal u_modulation_removal_3 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .mode(cfg_mode),
        .sample(delayed_sample[63:48]),
        .sample_valid(delayed_valid[3]),
        .result(removed_sample[31:24]),
        .result_valid(removal_valid[2])
    );

    modulation_removal u_modulation_removal_4 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .mode(cfg_mode),
        .sample(delayed_sample[79:64]),
        .sample_valid(delayed_valid[4]),
        .result(removed_sample[39:32]),
        .result_valid(removal_valid[3])
    );

    // correlators
    wire [63:0] prompt_i;
    wire [63:0] prompt_q;
    wire        snapshot;

    correlator #(
        .LAGS(LAGS)
    ) u_correlator_0 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .reference_sample(removed_sample[7:0]),
        .antenna(removed_sample[15:8]),
        .sample_valid(removal_valid[0]),
        .snapshot(snapshot),
        .prompt_i(prompt_i[15:0]),
        .prompt_q(prompt_q[15:0]),
        .profile(profile[0 +: 16*LAGS]),
        .readout(readout[16:0])
    );

    correlator #(
        .LAGS(LAGS)
    ) u_correlator_1 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .reference_sample(removed_sample[7:0]),
        .antenna(removed_sample[23:16]),
        .sample_valid(removal_valid[1]),
        .snapshot(snapshot),
        .prompt_i(prompt_i[31:16]),
        .prompt_q(prompt_q[31:16]),
        .profile(profile[16*LAGS*1 +: 16*LAGS]),
        .readout(readout[33:17])
    );

    correlator #(
        .LAGS(LAGS)
    ) u_correlator_2 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .reference_sample(removed_sample[7:0]),
        .antenna(removed_sample[31:24]),
        .sample_valid(removal_valid[2]),
        .snapshot(snapshot),
        .prompt_i(prompt_i[47:32]),
        .prompt_q(prompt_q[47:32]),
        .profile(profile[16*LAGS*2 +: 16*LAGS]),
        .readout(readout[50:34])
    );

    correlator #(
        .LAGS(LAGS)
    ) u_correlator_3 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .reference_sample(removed_sample[7:0]),
        .antenna(removed_sample[39:32]),
        .sample_valid(removal_valid[3]),
        .snapshot(snapshot),
        .prompt_i(prompt_i[63:48]),
        .prompt_q(prompt_q[63:48]),
        .profile(profile[16*LAGS*3 +: 16*LAGS]),
        .readout(readout[67:51])
    );

    // phase rotators
    wire [67:0] rotated_real;
    wire [67:0] rotated_imag;
    wire [63:0] aligned_sample;

    phase_rotator #(
        .LAGS(LAGS)
    ) u_phase_rotator_0 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .sample(delayed_sample[31:16]),
        .sample_valid(delayed_valid[1]),
        .estimate_top(fe_estimate[15:11]),
        .estimate_valid(fe_estimate_valid),
        .rotated_real(rotated_real[16:0]),
        .rotated_imag(rotated_imag[16:0]),
        .aligned(aligned_sample[15:0]),
        .result_valid()
    );

    phase_rotator #(
        .LAGS(LAGS)
    ) u_phase_rotator_1 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .sample(delayed_sample[47:32]),
        .sample_valid(delayed_valid[2]),
        .estimate_top(fe_estimate[31:27]),
        .estimate_valid(fe_estimate_valid),
        .rotated_real(rotated_real[33:17]),
        .rotated_imag(rotated_imag[33:17]),
        .aligned(aligned_sample[31:16]),
        .result_valid()
    );

    phase_rotator #(
        .LAGS(LAGS)
    ) u_phase_rotator_2 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .sample(delayed_sample[63:48]),
        .sample_valid(delayed_valid[3]),
        .estimate_top(fe_estimate[47:43]),
        .estimate_valid(fe_estimate_valid),
        .rotated_real(rotated_real[50:34]),
        .rotated_imag(rotated_imag[50:34]),
        .aligned(aligned_sample[47:32]),
        .result_valid()
    );

    phase_rotator #(
        .LAGS(LAGS)
    ) u_phase_rotator_3 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .sample(delayed_sample[79:64]),
        .sample_valid(delayed_valid[4]),
        .estimate_top(fe_estimate[63:59]),
        .estimate_valid(fe_estimate_valid),
        .rotated_real(rotated_real[67:51]),
        .rotated_imag(rotated_imag[67:51]),
        .aligned(aligned_sample[63:48]),
        .result_valid()
    );

    // data-aided check
    wire        product_valid;
    wire [127:0] da_i;
    wire [127:0] da_q;

    data_aided #(
        .LAGS(LAGS)
    ) u_data_aided (
        .clk(clk),
        .rst_n(rst_clk_n),
        .scan_en(scan_en),
        .restart(restart),
        .k_select(cfg_k),
        .reference_sample(delayed_sample[15:0]),
        .reference_valid(delayed_valid[0]),
        .rotated_real(rotated_real),
        .rotated_imag(rotated_imag),
        .aligned(aligned_sample),
        .snapshot(snapshot),
        .product_valid(product_valid),
        .da_i(da_i),
        .da_q(da_q)
    );

    // segment end
    wire [3:0]  transfer_valid;
    wire [63:0] transfer_data;
    wire        estimate_start;

    segment_timer u_segment_timer (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .cfg_k(cfg_k),
        .scan_en(scan_en),
        .product_valid(product_valid),
        .prompt_i(prompt_i),
        .prompt_q(prompt_q),
        .da_i(da_i),
        .da_q(da_q),
        .estimate_valid(fe_estimate_valid),
        .snapshot(snapshot),
        .compute_idle(compute_idle),
        .transfer_valid(transfer_valid),
        .transfer_data(transfer_data),
        .estimate_start(estimate_start)
    );

    // windows on the shared sum bus
    wire [4*96-1:0] sum_chain;
    wire [3:0]      sum_select;
    wire            window_full;

    window u_window_0 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .cfg_window(cfg_window),
        .scan_en(scan_en),
        .transfer_valid(transfer_valid[0]),
        .transfer_data(transfer_data[15:0]),
        .sum_select(sum_select[0]),
        .sum_chain_in(96'd0),
        .sum_chain_out(sum_chain[95:0]),
        .full(window_full)
    );

    window u_window_1 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .cfg_window(cfg_window),
        .scan_en(scan_en),
        .transfer_valid(transfer_valid[1]),
        .transfer_data(transfer_data[31:16]),
        .sum_select(sum_select[1]),
        .sum_chain_in(sum_chain[95:0]),
        .sum_chain_out(sum_chain[191:96]),
        .full()
    );

    window u_window_2 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .cfg_window(cfg_window),
        .scan_en(scan_en),
        .transfer_valid(transfer_valid[2]),
        .transfer_data(transfer_data[47:32]),
        .sum_select(sum_select[2]),
        .sum_chain_in(sum_chain[191:96]),
        .sum_chain_out(sum_chain[287:192]),
        .full()
    );

    window u_window_3 (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .cfg_window(cfg_window),
        .scan_en(scan_en),
        .transfer_valid(transfer_valid[3]),
        .transfer_data(transfer_data[63:48]),
        .sum_select(sum_select[3]),
        .sum_chain_in(sum_chain[287:192]),
        .sum_chain_out(sum_chain[383:288]),
        .full()
    );

    // estimator
    estimator u_estimator (
        .clk(clk),
        .rst_n(rst_clk_n),
        .restart(restart),
        .cfg_mode(cfg_mode),
        .scan_en(scan_en),
        .start(estimate_start),
        .window_full_in(window_full),
        .sums(sum_chain[383:288]),
        .sum_select(sum_select),
        .fe_estimate(fe_estimate),
        .fe_estimate_valid(fe_estimate_valid),
        .window_full(result_window_full)
    );

endmodule
