// Face lane: snapshot store, covariance, beam and moment units of one face.
module abf_lane (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // LINK FROM TOP
  input  logic        rx_valid,
  output logic        rx_ready,
  input  logic [63:0] rx_data,
  input  logic [1:0]  rx_type,
  input  logic        rx_last,
  output logic [1:0]  rx_credit,

  // LINK TO TOP
  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [63:0] tx_data,
  output logic [1:0]  tx_type,
  output logic        tx_last,

  // SCAN
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,          // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  assign scan_out = 4'd0;

  // RESET STAGES
  // rst_core_n comes from the top's synchronizer with half a cycle of input delay, so it drives
  // only one stage for each unit, and each unit's reset net starts at its stage.
  logic rx_rst_n;
  logic store_rst_n;
  logic cov_rst_n;
  logic beam_rst_n;
  logic moment_rst_n;
  logic tx_rst_n;

  abf_reset_stage u_rx_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rx_rst_n)
  );

  abf_reset_stage u_store_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(store_rst_n)
  );

  abf_reset_stage u_cov_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(cov_rst_n)
  );

  abf_reset_stage u_beam_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(beam_rst_n)
  );

  abf_reset_stage u_moment_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(moment_rst_n)
  );

  abf_reset_stage u_tx_reset (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(tx_rst_n)
  );

  // RECORD INTAKE
  logic        header_valid;
  logic        header_accept;
  logic [17:0] header_info;
  logic        sample_valid;
  logic [47:0] sample_word;
  logic        sample_last;
  logic        abort_valid;
  logic        weight_valid;
  logic        weight_accept;
  logic [3:0]  weight_index;
  logic        weight_status;
  logic [63:0] weight_data;
  logic [1:0]  abort_freed;
  logic [1:0]  beam_freed;

  abf_lane_rx u_rx (
    .clk_core     (clk_core),
    .rst_core_n   (rx_rst_n),
    .rx_valid     (rx_valid),
    .rx_ready     (rx_ready),
    .rx_data      (rx_data),
    .rx_type      (rx_type),
    .rx_last      (rx_last),
    .rx_credit    (rx_credit),
    .header_valid (header_valid),
    .header_accept(header_accept),
    .header_info  (header_info),
    .sample_valid (sample_valid),
    .sample_word  (sample_word),
    .sample_last  (sample_last),
    .abort_valid  (abort_valid),
    .weight_valid (weight_valid),
    .weight_accept(weight_accept),
    .weight_index (weight_index),
    .weight_status(weight_status),
    .weight_data  (weight_data),
    .abort_freed  (abort_freed),
    .beam_freed   (beam_freed)
  );

  // SNAPSHOT STORE
  logic        cov_gate_valid;
  logic [19:0] cov_gate;
  logic        cov_gate_take;
  logic        beam_gate_valid;
  logic [19:0] beam_gate;
  logic        beam_gate_done;
  logic        cov_read_request;
  logic [8:0]  cov_read_address;
  logic        cov_read_grant;
  logic        beam_read_request;
  logic [8:0]  beam_read_address;
  logic        beam_read_grant;
  logic [47:0] even_read_data;
  logic [47:0] odd_read_data;

  abf_store u_store (
    .clk_core         (clk_core),
    .rst_core_n       (store_rst_n),
    .header_valid     (header_valid),
    .header_accept    (header_accept),
    .header_info      (header_info),
    .sample_valid     (sample_valid),
    .sample_word      (sample_word),
    .sample_last      (sample_last),
    .abort_valid      (abort_valid),
    .abort_freed      (abort_freed),
    .beam_freed       (beam_freed),
    .cov_gate_valid   (cov_gate_valid),
    .cov_gate         (cov_gate),
    .cov_gate_take    (cov_gate_take),
    .beam_gate_valid  (beam_gate_valid),
    .beam_gate        (beam_gate),
    .beam_gate_done   (beam_gate_done),
    .cov_read_request (cov_read_request),
    .cov_read_address (cov_read_address),
    .cov_read_grant   (cov_read_grant),
    .beam_read_request(beam_read_request),
    .beam_read_address(beam_read_address),
    .beam_read_grant  (beam_read_grant),
    .even_read_data   (even_read_data),
    .odd_read_data    (odd_read_data)
  );

  // COVARIANCE UNIT
  logic        cov_record_valid;
  logic [22:0] cov_record_header;
  logic [4:0]  cov_record_beat;
  logic [63:0] cov_record_data;
  logic        cov_record_release;

  abf_cov u_cov (
    .clk_core      (clk_core),
    .rst_core_n    (cov_rst_n),
    .scan_en       (scan_en),
    .gate_valid    (cov_gate_valid),
    .gate          (cov_gate),
    .gate_take     (cov_gate_take),
    .read_request  (cov_read_request),
    .read_address  (cov_read_address),
    .read_grant    (cov_read_grant),
    .even_read_data(even_read_data),
    .odd_read_data (odd_read_data),
    .record_valid  (cov_record_valid),
    .record_header (cov_record_header),
    .record_beat   (cov_record_beat),
    .record_data   (cov_record_data),
    .record_release(cov_record_release)
  );

  // BEAM UNIT
  logic        cov_sent;
  logic        weights_outstanding;
  logic        moment_free;
  logic        beam_gate_start;
  logic        beam_sample_valid;
  logic [1:0]  beam_sample_beam;
  logic [3:0]  beam_sample_pulse;
  logic [15:0] beam_sample_re;
  logic [15:0] beam_sample_im;
  logic        beam_sample_saturated;
  logic [23:0] beam_gate_summary;
  logic [31:0] beam_gate_exponents;

  abf_beam u_beam (
    .clk_core           (clk_core),
    .rst_core_n         (beam_rst_n),
    .scan_en            (scan_en),
    .weight_valid       (weight_valid),
    .weight_accept      (weight_accept),
    .weight_index       (weight_index),
    .weight_status      (weight_status),
    .weight_data        (weight_data),
    .cov_sent           (cov_sent),
    .cov_sent_parity    (cov_record_header[0]),
    .cov_sent_exponent  (cov_record_header[22:18]),
    .weights_outstanding(weights_outstanding),
    .gate_valid         (beam_gate_valid),
    .gate               (beam_gate),
    .gate_done          (beam_gate_done),
    .read_request       (beam_read_request),
    .read_address       (beam_read_address),
    .read_grant         (beam_read_grant),
    .even_read_data     (even_read_data),
    .odd_read_data      (odd_read_data),
    .moment_free        (moment_free),
    .gate_start         (beam_gate_start),
    .sample_valid       (beam_sample_valid),
    .sample_beam        (beam_sample_beam),
    .sample_pulse       (beam_sample_pulse),
    .sample_re          (beam_sample_re),
    .sample_im          (beam_sample_im),
    .sample_saturated   (beam_sample_saturated),
    .gate_summary       (beam_gate_summary),
    .gate_exponents     (beam_gate_exponents)
  );

  // MOMENT UNIT
  logic        moment_record_valid;
  logic [2:0]  moment_word_index;
  logic [63:0] moment_word;
  logic        moment_release;

  abf_moment u_moment (
    .clk_core         (clk_core),
    .rst_core_n       (moment_rst_n),
    .scan_en          (scan_en),
    .gate_start       (beam_gate_start),
    .moment_free      (moment_free),
    .sample_valid     (beam_sample_valid),
    .sample_beam      (beam_sample_beam),
    .sample_pulse     (beam_sample_pulse),
    .sample_re        (beam_sample_re),
    .sample_im        (beam_sample_im),
    .sample_saturated (beam_sample_saturated),
    .gate_summary     (beam_gate_summary),
    .gate_exponents   (beam_gate_exponents),
    .record_valid     (moment_record_valid),
    .record_word_index(moment_word_index),
    .record_word      (moment_word),
    .record_release   (moment_release)
  );

  // LINK TRANSMIT
  abf_lane_tx u_tx (
    .clk_core           (clk_core),
    .rst_core_n         (tx_rst_n),
    .tx_valid           (tx_valid),
    .tx_ready           (tx_ready),
    .tx_data            (tx_data),
    .tx_type            (tx_type),
    .tx_last            (tx_last),
    .cov_valid          (cov_record_valid),
    .cov_header         (cov_record_header),
    .cov_beat           (cov_record_beat),
    .cov_data           (cov_record_data),
    .cov_release        (cov_record_release),
    .weights_outstanding(weights_outstanding),
    .cov_sent           (cov_sent),
    .moment_valid       (moment_record_valid),
    .moment_word_index  (moment_word_index),
    .moment_word        (moment_word),
    .moment_release     (moment_release)
  );

endmodule
