// Gazania-RPE top level

module rpe
  import rpe_receive_pkg::*;
#(
  parameter int SLOTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  input  logic [255:0] pkt_in_data,
  input  logic         cmd_in_valid,
  output logic         cmd_in_ready,
  input  logic [127:0] cmd_in_data,
  output logic         cts_out_valid,
  input  logic         cts_out_ready,
  output logic [255:0] cts_out_data,
  output logic         put_out_valid,
  input  logic         put_out_ready,
  output logic [255:0] put_out_data,
  output logic         cpl_out_valid,
  input  logic         cpl_out_ready,
  output logic [63:0]  cpl_out_data
);

  // Size the queues
  // The CTS egress holds every CTS whose RTS the ingress took, and its credit
  // loop is nine cycles long, so eight entries behind the port register keep
  // one RTS per cycle going.
  localparam int CTS_DEPTH = 8;
  localparam int OP_DEPTH = 4;
  localparam int COMPLETION_DEPTH = 4;

  // Number the reset consumers
  localparam int RESET_INGRESS = 0;
  localparam int RESET_RECEIVE = 1;
  localparam int RESET_EGRESS = 2;
  localparam int RESET_COMMAND = 3;
  localparam int RESET_ENGINE = 4;

  logic        port_reset;
  logic [4:0]  unit_reset;
  logic        block;

  logic        rts_take;
  logic [7:0]  rts_rctx;
  logic [8:0]  rts_sctx;
  logic [31:0] rts_asked;
  logic [3:0]  op_order;
  logic [1:0]  rts_wait_valid;
  logic [1:0][3:0] rts_wait_order;
  logic        forced;
  logic        forced_next;
  logic        cts_return;

  logic        ingress_cts_valid;
  logic [75:0] ingress_cts_data;
  logic        engine_cts_valid;
  logic [75:0] engine_cts_data;
  logic        cts_space;

  logic        config_valid;
  logic        config_write;
  logic [11:0] config_address;
  logic [11:0] config_tag;
  logic [31:0] config_data;
  logic        config_return;
  logic        unknown_packet;
  logic [143:0] settings;
  logic [143:0] engine_settings;
  logic        settings_valid;
  logic        config_read_valid;
  logic [56:0] config_read_entry;

  logic        send_valid;
  logic        send_ready;
  logic [8:0]  send_sctx;
  logic [2:0]  send_class;
  logic [31:0] send_length;
  logic [47:0] send_source;
  logic [11:0] send_tag;
  logic        command_op_valid;
  receive_op_t command_op;
  logic        station_op_valid;
  receive_op_t station_op;
  logic        op_return;

  logic        receive_cts_valid;
  cts_fields_t receive_cts;
  logic        egress_cts_valid;
  cts_fields_t egress_cts;
  logic        error_push;
  logic [23:0] error_entry;
  logic        error_return;
  logic        post_release;
  logic        rts_no_window;

  logic        count_cts_closed;
  logic        count_cts_overrun;
  logic        count_cts_zero;
  logic        done_valid;
  logic        done_ready;
  logic [63:0] done_data;
  logic        grant_valid;
  logic        grant_ready;
  logic [63:0] grant_data;
  logic        done_return;
  logic        grant_return;
  logic        link_valid;
  logic [129:0] link_data;
  logic        completion_valid;
  logic [129:0] completion_data;

  logic        engine_put_valid;

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // Pipeline the reset and guard the ports
  rpe_reset_pipe #(
    .CONSUMERS (5),
    .STAGES    (3)
  ) u_reset_pipe (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_reset (port_reset),
    .unit_reset (unit_reset)
  );

  rpe_port_guard u_port_guard (
    .clk        (clk),
    .port_reset (port_reset),
    .block      (block)
  );

  // Classify incoming packets
  rpe_ingress #(
    .CTS_CREDITS    (CTS_DEPTH + 1),
    .CONFIG_CREDITS (COMPLETION_DEPTH)
  ) u_ingress (
    .clk            (clk),
    .rst            (unit_reset[RESET_INGRESS]),
    .block          (block),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_in_data    (pkt_in_data),
    .rts_take       (rts_take),
    .rts_rctx       (rts_rctx),
    .rts_sctx       (rts_sctx),
    .rts_asked      (rts_asked),
    .forced         (forced),
    .forced_next    (forced_next),
    .cts_return     (cts_return),
    .op_order       (op_order),
    .rts_wait_valid (rts_wait_valid),
    .rts_wait_order (rts_wait_order),
    .cts_space      (cts_space),
    .cts_valid      (ingress_cts_valid),
    .cts_sctx       (ingress_cts_data[75:67]),
    .cts_window     (ingress_cts_data[66:43]),
    .cts_offset     (ingress_cts_data[42:4]),
    .cts_status     (ingress_cts_data[3:0]),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_address (config_address),
    .config_tag     (config_tag),
    .config_data    (config_data),
    .config_return  (config_return),
    .unknown_packet (unknown_packet)
  );

  // Carry classified CTS packets across the inner corner
  rpe_station #(
    .WIDTH (76)
  ) u_station_cts_0 (
    .clk       (clk),
    .rst       (unit_reset[RESET_INGRESS]),
    .in_valid  (ingress_cts_valid),
    .in_data   (ingress_cts_data),
    .out_valid (engine_cts_valid),
    .out_data  (engine_cts_data)
  );

  // Hold the configuration and the counters
  rpe_config u_config (
    .clk                 (clk),
    .rst                 (unit_reset[RESET_INGRESS]),
    .access_valid        (config_valid),
    .access_write        (config_write),
    .access_address      (config_address),
    .access_tag          (config_tag),
    .access_data         (config_data),
    .count_unknown       (unknown_packet),
    .count_cts_closed    (count_cts_closed),
    .count_cts_overrun   (count_cts_overrun),
    .count_cts_zero      (count_cts_zero),
    .count_rts_no_window (rts_no_window),
    .quantum             (settings[143:8]),
    .class_enable        (settings[7:0]),
    .read_valid          (config_read_valid),
    .read_entry          (config_read_entry)
  );

  // Carry the settings across the inner corner
  rpe_station #(
    .WIDTH (144)
  ) u_station_cfg_0 (
    .clk       (clk),
    .rst       (unit_reset[RESET_INGRESS]),
    .in_valid  (1'b1),
    .in_data   (settings),
    .out_valid (settings_valid),
    .out_data  (engine_settings)
  );

  // Decode host commands
  rpe_command #(
    .OP_CREDITS    (OP_DEPTH),
    .ERROR_CREDITS (COMPLETION_DEPTH)
  ) u_command (
    .clk          (clk),
    .rst          (unit_reset[RESET_COMMAND]),
    .block        (block),
    .cmd_in_valid (cmd_in_valid),
    .cmd_in_ready (cmd_in_ready),
    .cmd_in_data  (cmd_in_data),
    .send_valid   (send_valid),
    .send_ready   (send_ready),
    .send_sctx    (send_sctx),
    .send_class   (send_class),
    .send_length  (send_length),
    .send_source  (send_source),
    .send_tag     (send_tag),
    .op_valid     (command_op_valid),
    .op_data      (command_op),
    .op_return    (op_return),
    .error_return (error_return),
    .post_release (post_release),
    .op_order     (op_order)
  );

  // Carry host operations across the inner corner
  rpe_station #(
    .WIDTH ($bits(receive_op_t))
  ) u_station_cmd_0 (
    .clk       (clk),
    .rst       (unit_reset[RESET_COMMAND]),
    .in_valid  (command_op_valid),
    .in_data   (command_op),
    .out_valid (station_op_valid),
    .out_data  (station_op)
  );

  // Run the receive pipeline
  rpe_receive_pipe #(
    .OP_DEPTH (OP_DEPTH)
  ) u_receive (
    .clk            (clk),
    .rst            (unit_reset[RESET_RECEIVE]),
    .scan_en        (scan_en),
    .rts_take       (rts_take),
    .rts_rctx       (rts_rctx),
    .rts_sctx       (rts_sctx),
    .rts_asked      (rts_asked),
    .rts_wait_valid (rts_wait_valid),
    .rts_wait_order (rts_wait_order),
    .op_in_valid    (station_op_valid),
    .op_in_data     (station_op),
    .op_return      (op_return),
    .forced         (forced),
    .forced_next    (forced_next),
    .cts_valid      (receive_cts_valid),
    .cts_data       (receive_cts),
    .error_push     (error_push),
    .error_entry    (error_entry),
    .post_release   (post_release),
    .rts_no_window  (rts_no_window)
  );

  // Carry CTS packets to the west arm
  rpe_station #(
    .WIDTH ($bits(cts_fields_t))
  ) u_station_ctsout_0 (
    .clk       (clk),
    .rst       (unit_reset[RESET_RECEIVE]),
    .in_valid  (receive_cts_valid),
    .in_data   (receive_cts),
    .out_valid (egress_cts_valid),
    .out_data  (egress_cts)
  );

  rpe_cts_egress #(
    .DEPTH (CTS_DEPTH)
  ) u_cts_egress (
    .clk           (clk),
    .rst           (unit_reset[RESET_EGRESS]),
    .block         (block),
    .in_valid      (egress_cts_valid),
    .in_data       (egress_cts),
    .cts_out_valid (cts_out_valid),
    .cts_out_ready (cts_out_ready),
    .cts_out_data  (cts_out_data),
    .taken         (cts_return)
  );

  // Run the send side
  rpe_send_engine #(
    .SLOTS (SLOTS)
  ) u_send_engine (
    .clk               (clk),
    .rst               (unit_reset[RESET_ENGINE]),
    .scan_en           (scan_en),
    .cts_valid         (engine_cts_valid),
    .cts_sctx          (engine_cts_data[75:67]),
    .cts_window        (engine_cts_data[66:43]),
    .cts_offset        (engine_cts_data[42:4]),
    .cts_status        (engine_cts_data[3:0]),
    .cts_space         (cts_space),
    .send_valid        (send_valid),
    .send_ready        (send_ready),
    .send_sctx         (send_sctx),
    .send_class        (send_class),
    .send_length       (send_length),
    .send_source       (send_source),
    .send_tag          (send_tag),
    .quantum           (engine_settings[143:8]),
    .class_enable      (engine_settings[7:0]),
    .count_cts_closed  (count_cts_closed),
    .count_cts_overrun (count_cts_overrun),
    .count_cts_zero    (count_cts_zero),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_data         (done_data),
    .grant_valid       (grant_valid),
    .grant_ready       (grant_ready),
    .grant_data        (grant_data),
    .put_out_valid     (engine_put_valid),
    .put_out_ready     (put_out_ready & ~block),
    .put_out_data      (put_out_data)
  );

  // Hold the put port off until the engine has seen its reset
  assign put_out_valid = engine_put_valid & ~block;

  // Carry completions across the inner corner
  rpe_completion_link #(
    .DONE_CREDITS  (COMPLETION_DEPTH),
    .GRANT_CREDITS (COMPLETION_DEPTH)
  ) u_completion_link (
    .clk          (clk),
    .rst          (unit_reset[RESET_ENGINE]),
    .done_valid   (done_valid),
    .done_ready   (done_ready),
    .done_data    (done_data),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_data   (grant_data),
    .done_return  (done_return),
    .grant_return (grant_return),
    .bus_valid    (link_valid),
    .bus_data     (link_data)
  );

  rpe_station #(
    .WIDTH (130)
  ) u_station_cpl_0 (
    .clk       (clk),
    .rst       (unit_reset[RESET_ENGINE]),
    .in_valid  (link_valid),
    .in_data   (link_data),
    .out_valid (completion_valid),
    .out_data  (completion_data)
  );

  // Merge the completions
  rpe_completion #(
    .DONE_DEPTH   (COMPLETION_DEPTH),
    .GRANT_DEPTH  (COMPLETION_DEPTH),
    .ERROR_DEPTH  (COMPLETION_DEPTH),
    .CONFIG_DEPTH (COMPLETION_DEPTH)
  ) u_completion (
    .clk           (clk),
    .rst           (unit_reset[RESET_INGRESS]),
    .block         (block),
    .done_push     (completion_valid & completion_data[129]),
    .done_data     (completion_data[128:65]),
    .grant_push    (completion_valid & completion_data[64]),
    .grant_data    (completion_data[63:0]),
    .error_push    (error_push),
    .error_entry   (error_entry),
    .config_push   (config_read_valid),
    .config_entry  (config_read_entry),
    .done_return   (done_return),
    .grant_return  (grant_return),
    .error_return  (error_return),
    .config_return (config_return),
    .cpl_out_valid (cpl_out_valid),
    .cpl_out_ready (cpl_out_ready),
    .cpl_out_data  (cpl_out_data)
  );

endmodule
