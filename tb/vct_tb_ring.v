`timescale 1ns/1ps
// ============================================================================
// vct_tb_ring.v  Other three chips of the ring, driver and monitor
// ============================================================================

module vct_tb_ring (
  input  wire         ring_rx_clk,
  output reg  [7:0]   ring_rx_data,
  output reg          ring_rx_frame,
  input  wire         ring_tx_fwd_clk,
  input  wire [7:0]   ring_tx_data,
  input  wire         ring_tx_frame,
  input  wire         ring_rx_rst_n,
  input  wire         ring_tx_rst_n,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,
  output reg          rx_reset_request,
  output reg          tx_reset_request,
  input  wire [1:0]   chip_id,
  input  wire         judge,
  input  wire [31:0]  main_marker,
  input  wire [31:0]  reports_done,
  output reg  [31:0]  ring_marker,
  output reg  [31:0]  own_tokens,
  output reg  [31:0]  own_packets,
  output reg  [31:0]  forwarded_packets,
  output wire [31:0]  own_matched,
  output reg  [31:0]  own_cuts,
  output reg  [31:0]  passthrough_max_ps,
  output reg  [31:0]  passthrough_count,
  output reg  [31:0]  error_count
);

  // --------------------------------------------------------------------------
  // Script codes (see model/vct_model.py)
  // --------------------------------------------------------------------------

  localparam [7:0] RING_END          = 8'h00;
  localparam [7:0] RING_BEAT         = 8'h01;
  localparam [7:0] RING_IDLE         = 8'h02;
  localparam [7:0] RING_WAIT_TOKENS  = 8'h03;
  localparam [7:0] RING_WAIT_MAIN    = 8'h04;
  localparam [7:0] RING_MARK         = 8'h05;
  localparam [7:0] RING_WAIT_REPORTS = 8'h06;
  localparam [7:0] RING_RESET_RX     = 8'h07;
  localparam [7:0] RING_RESET_TX     = 8'h08;
  localparam [7:0] RING_WAIT_OWN     = 8'h09;
  localparam [7:0] RING_LOSE         = 8'h0A;
  localparam [7:0] RING_COLLIDE      = 8'h0B;
  localparam [7:0] RING_WAIT_MATCHED = 8'h0C;
  localparam [7:0] RING_WAIT_NEXT_OWN = 8'h0D;
  localparam [7:0] RING_OWN_ONLY     = 8'h0E;

  localparam [7:0] OWN_FIRST    = 8'h01;
  localparam [7:0] OWN_OPTIONAL = 8'h02;
  localparam [7:0] OWN_LAST     = 8'h04;

  localparam DATA_BEATS     = 36;
  localparam TOKEN_BEATS    = 3;
  localparam SCRIPT_DEPTH   = 262144;
  localparam OWN_DEPTH      = 131072;
  localparam OWN_PACKETS    = 8192;
  localparam FORWARD_BEATS  = 65536;
  localparam FORWARD_DEPTH  = 2048;
  localparam OWN_PERIOD     = DATA_BEATS + 1;

  // A packet that starts this soon after a ring reset may be lost whole.
  localparam real SETTLE_NS     = 60.0;
  // An own packet this close to a reset may be cut short.
  localparam real OWN_MARGIN_NS = 400.0;
  // A forwarded header not seen by then is lost, since it leaves within
  // 7 ring clocks and is seen at the next rising edge.
  localparam real OVERDUE_NS    = 85.0;
  // Jitter of the receive clock moves the arrival by up to 0.4 ns each way.
  localparam real LATENCY_SPREAD_PS = 2000.0;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------

  reg  [31:0]   script [0:SCRIPT_DEPTH-1];
  reg  [15:0]   own_expect [0:OWN_DEPTH-1];
  integer       own_start [0:OWN_PACKETS-1];
  integer       own_length [0:OWN_PACKETS-1];
  reg           own_optional [0:OWN_PACKETS-1];
  integer       own_total = 0;
  integer       own_pointer = 0;

  assign own_matched = own_pointer;

  reg  [7:0]    forward_beat [0:FORWARD_BEATS-1];
  integer       forward_start [0:FORWARD_DEPTH-1];
  integer       forward_length [0:FORWARD_DEPTH-1];
  real          forward_time [0:FORWARD_DEPTH-1];
  reg           forward_disturbed [0:FORWARD_DEPTH-1];
  reg           forward_lose [0:FORWARD_DEPTH-1];
  reg           forward_collide [0:FORWARD_DEPTH-1];
  integer       forward_head = 0;
  integer       forward_tail = 0;
  integer       forward_write = 0;

  // Transmit beats are counted on ring_tx_fwd_clk. The phase of a scripted
  // collision is the beat of the own packet stream at which its header
  // enters ring_rx, so a fixed pass-through maps it onto one phase at ring_tx.
  integer       tx_beat = 0;
  integer       own_start_beat = -1000;
  reg           phase_seen [0:OWN_PERIOD-1];

  reg  [8*48:1] test_name;
  reg  [8*64:1] case_folder;
  reg  [8*96:1] path;
  integer       entry;
  integer       beat;

  initial begin
    ring_rx_data       = 8'd0;
    ring_rx_frame      = 1'b0;
    rx_reset_request   = 1'b0;
    tx_reset_request   = 1'b0;
    ring_marker        = 32'd0;
    own_tokens         = 32'd0;
    own_packets        = 32'd0;
    own_cuts           = 32'd0;
    forwarded_packets  = 32'd0;
    passthrough_max_ps = 32'd0;
    passthrough_count  = 32'd0;
    error_count        = 32'd0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    $sformat(path, "%0s/%0s/ring.hex", case_folder, test_name);
    $readmemh(path, script);
    $sformat(path, "%0s/%0s/own.hex", case_folder, test_name);
    $readmemh(path, own_expect);
    for (beat = 0; beat < OWN_PERIOD; beat = beat + 1)
      phase_seen[beat] = 1'b0;

    // own packet table
    own_total = 0;
    beat = 0;
    while (beat < OWN_DEPTH && own_expect[beat][15:8] !== OWN_LAST) begin
      if (own_expect[beat][8]) begin
        if (own_total > 0)
          own_length[own_total - 1] = beat - own_start[own_total - 1];
        own_start[own_total]    = beat;
        own_optional[own_total] = own_expect[beat][9];
        own_total = own_total + 1;
      end
      beat = beat + 1;
    end
    if (own_total > 0)
      own_length[own_total - 1] = beat - own_start[own_total - 1];
  end

  task report_error;
    begin
      error_count = error_count + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset history
  // --------------------------------------------------------------------------

  // A cfg reset clears chip id and master bit, so it disturbs the ring only
  // where they were not at their reset values already.
  wire cfg_disturbs  = !cfg_rst_n && chip_id != 2'd0;
  wire ring_reset_low = !ring_rx_rst_n || !ring_tx_rst_n || cfg_disturbs;

  real ring_release_time = -1000.0;
  real own_reset_time    = -100000.0;
  real tx_reset_start    = 0.0;
  integer tx_reset_edges = 0;

  // The pass-through is fixed from the first read after a ring reset, so
  // each undisturbed packet is held to the first one after the release.
  real latency_reference_ps = -1.0;

  always @(posedge ring_reset_low) begin
    for (entry = forward_head; entry != forward_tail; entry = (entry + 1) % FORWARD_DEPTH)
      forward_disturbed[entry] = 1'b1;
    latency_reference_ps = -1.0;
  end

  always @(negedge ring_reset_low)
    ring_release_time = $realtime;

  always @(negedge core_rst_n or negedge ring_tx_rst_n or posedge cfg_disturbs or
           posedge core_rst_n or posedge ring_tx_rst_n or negedge cfg_disturbs)
    own_reset_time = $realtime;

  always @(negedge ring_tx_rst_n) begin
    tx_reset_start = $realtime;
    tx_reset_edges = 0;
  end

  always @(posedge ring_tx_rst_n) begin
    if (judge && $realtime - tx_reset_start > 35.0 && tx_reset_edges < 2) begin
      $display("ERROR %0d ns: ring_tx_fwd_clk stopped during a transmit reset", $time);
      report_error;
    end
  end

  // --------------------------------------------------------------------------
  // Driver toward ring_rx
  // --------------------------------------------------------------------------

  integer   script_index            = 0;
  integer   idle_left     = 0;
  integer   rx_reset_left = 0;
  integer   tx_reset_left = 0;
  integer   current       = 0;
  reg       in_packet     = 1'b0;
  reg       tracking      = 1'b0;
  reg       lose_next     = 1'b0;
  reg       token_beat    = 1'b0;
  real      token_in_time  = -1.0;
  real      tx_request_time = -1.0;
  real      token_out_time = 0.0;
  reg       collide_next  = 1'b0;
  integer   collisions_allowed = 0;
  reg       own_only_armed = 1'b0;
  reg       own_only      = 1'b0;
  integer   own_target    = 0;
  reg       own_target_set = 1'b0;
  reg       emitted       = 1'b0;
  reg [31:0] word         = 32'd0;
  reg [7:0]  op           = 8'd0;
  reg [23:0] argument     = 24'd0;

  // Data change at the falling edge of the forwarded clock, 5 ns after the
  // rising edge, inside the 4.2 to 5.8 ns window of the specification.
  initial begin
    forever begin
      @(negedge ring_rx_clk);
      drive_step;
    end
  end

  task send;
    input       frame;
    input [7:0] data;
    begin
      ring_rx_frame = frame;
      ring_rx_data  = data;
      if (frame) begin
        if (!in_packet) begin
          in_packet = 1'b1;
          tracking  = data[7] && !data[6] && data[5:4] != chip_id && data[3:2] != chip_id;
          if (tracking) begin
            current = forward_tail;
            forward_start[current]     = forward_write;
            forward_length[current]    = 0;
            forward_time[current]      = $realtime;
            forward_disturbed[current] = ring_reset_low || ($realtime < ring_release_time + SETTLE_NS);
            forward_lose[current]      = lose_next;
            forward_collide[current]   = collide_next;
            forward_tail = (forward_tail + 1) % FORWARD_DEPTH;
            if (collide_next && tx_beat - own_start_beat < OWN_PERIOD)
              phase_seen[tx_beat - own_start_beat] = 1'b1;
          end
          lose_next    = 1'b0;
          collide_next = 1'b0;
          token_beat   = data[7] && data[6] && data[5:4] == chip_id;
        end
        if (tracking) begin
          forward_beat[forward_write] = data;
          forward_write = (forward_write + 1) % FORWARD_BEATS;
          forward_length[current] = forward_length[current] + 1;
          if (ring_reset_low)
            forward_disturbed[current] = 1'b1;
        end
      end else begin
        if (in_packet && token_beat)
          token_in_time = $realtime;
        in_packet  = 1'b0;
        tracking   = 1'b0;
        token_beat = 1'b0;
      end
    end
  endtask

  task drive_step;
    begin
      if (rx_reset_left > 0) begin
        rx_reset_left = rx_reset_left - 1;
        if (rx_reset_left == 0)
          rx_reset_request = 1'b0;
      end
      if (tx_reset_left > 0) begin
        tx_reset_left = tx_reset_left - 1;
        if (tx_reset_left == 0)
          tx_reset_request = 1'b0;
      end

      emitted = 1'b0;
      while (!emitted) begin
        word     = script[script_index];
        op       = word[31:24];
        argument = word[23:0];
        case (op)
          RING_BEAT: begin
            send(1'b1, argument[7:0]);
            script_index = script_index + 1;
            emitted = 1'b1;
          end
          RING_IDLE: begin
            if (argument == 24'd0) begin
              script_index = script_index + 1;
            end else begin
              if (idle_left == 0)
                idle_left = argument;
              send(1'b0, 8'd0);
              idle_left = idle_left - 1;
              if (idle_left == 0)
                script_index = script_index + 1;
              emitted = 1'b1;
            end
          end
          RING_WAIT_TOKENS: begin
            if (own_tokens >= argument) script_index = script_index + 1;
            else begin send(1'b0, 8'd0); emitted = 1'b1; end
          end
          RING_WAIT_OWN: begin
            if (own_packets >= argument) script_index = script_index + 1;
            else begin send(1'b0, 8'd0); emitted = 1'b1; end
          end
          RING_WAIT_MATCHED: begin
            if (own_pointer >= argument) script_index = script_index + 1;
            else begin send(1'b0, 8'd0); emitted = 1'b1; end
          end
          RING_WAIT_NEXT_OWN: begin
            if (!own_target_set) begin
              own_target     = own_packets + argument;
              own_target_set = 1'b1;
            end
            if (own_packets >= own_target) begin
              own_target_set = 1'b0;
              script_index   = script_index + 1;
            end else begin
              send(1'b0, 8'd0);
              emitted = 1'b1;
            end
          end
          RING_WAIT_MAIN: begin
            if (main_marker >= argument) script_index = script_index + 1;
            else begin send(1'b0, 8'd0); emitted = 1'b1; end
          end
          RING_WAIT_REPORTS: begin
            if (reports_done >= argument) script_index = script_index + 1;
            else begin send(1'b0, 8'd0); emitted = 1'b1; end
          end
          RING_MARK: begin
            ring_marker = argument;
            script_index = script_index + 1;
          end
          RING_RESET_RX: begin
            rx_reset_left    = argument;
            rx_reset_request = 1'b1;
            script_index = script_index + 1;
          end
          RING_RESET_TX: begin
            tx_request_time  = $realtime;
            tx_reset_left    = argument;
            tx_reset_request = 1'b1;
            script_index = script_index + 1;
          end
          RING_LOSE: begin
            lose_next = 1'b1;
            script_index = script_index + 1;
          end
          // the next forwarded packet may cut one own packet
          RING_COLLIDE: begin
            collide_next = 1'b1;
            collisions_allowed = 1;
            script_index = script_index + 1;
          end
          // own packets only, from the departure of the next forwarded packet
          RING_OWN_ONLY: begin
            own_only_armed = argument[0];
            if (!argument[0])
              own_only = 1'b0;
            script_index = script_index + 1;
          end
          default: begin
            send(1'b0, 8'd0);
            emitted = 1'b1;
          end
        endcase
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitor on ring_tx
  // --------------------------------------------------------------------------

  localparam [1:0] WAIT_GAP = 2'd0;
  localparam [1:0] GAP      = 2'd1;
  localparam [1:0] PACKET   = 2'd2;

  reg  [1:0]  monitor_state = WAIT_GAP;
  reg  [7:0]  packet [0:63];
  integer     packet_length = 0;
  real        launch_time   = 0.0;
  real        packet_time   = 0.0;
  reg         cut_open      = 1'b0;
  integer     cut_gap_beat  = 0;
  reg         own_whole     = 1'b0;

  always @(negedge ring_tx_fwd_clk)
    launch_time = $realtime;

  // A reset asserted in the same time step as the edge is judged from the
  // next edge on.
  always @(posedge ring_tx_fwd_clk) begin
    tx_beat = tx_beat + 1;
    if (!ring_tx_rst_n) begin
      tx_reset_edges = tx_reset_edges + 1;
      if (judge && $realtime > vct_tb.tx_assert_time && $realtime > tx_request_time &&
          (ring_tx_frame !== 1'b0 || ring_tx_data !== 8'd0)) begin
        $display("ERROR %0d ns: ring_tx frame %b data %02h during a transmit reset", $time, ring_tx_frame, ring_tx_data);
        report_error;
      end
    end

    if (!judge) begin
      monitor_state = WAIT_GAP;
      cut_open      = 1'b0;
    end else if (ring_tx_frame !== 1'b0 && ring_tx_frame !== 1'b1) begin
      $display("ERROR %0d ns: ring_tx_frame is %b", $time, ring_tx_frame);
      report_error;
      monitor_state = WAIT_GAP;
      cut_open      = 1'b0;
    end else if (monitor_state == WAIT_GAP) begin
      if (ring_tx_frame == 1'b0)
        monitor_state = GAP;
    end else if (ring_tx_frame == 1'b1) begin
      if (monitor_state == GAP) begin
        packet_length = 0;
        packet_time   = launch_time;
        monitor_state = PACKET;
        if (ring_tx_data[6] || ring_tx_data[3:2] == chip_id)
          own_start_beat = tx_beat;
        if (cut_open)
          check_after_cut;
      end
      if (packet_length < 64)
        packet[packet_length] = ring_tx_data;
      packet_length = packet_length + 1;
    end else begin
      if (monitor_state == PACKET)
        analyse_packet;
      monitor_state = GAP;
    end

    if (judge && monitor_state != PACKET && forward_head != forward_tail &&
        !forward_disturbed[forward_head] && !forward_lose[forward_head] &&
        $realtime > forward_time[forward_head] + OVERDUE_NS) begin
      $display("ERROR %0d ns: packet %02h %02h %02h of %0d beats never left whole", $time,
               forward_beat[forward_start[forward_head]], forward_beat[(forward_start[forward_head] + 1) % FORWARD_BEATS],
               forward_beat[(forward_start[forward_head] + 2) % FORWARD_BEATS], forward_length[forward_head]);
      report_error;
      leave_forward;
    end
  end

  task analyse_packet;
    begin
      if (packet_length > (packet[0][6] ? TOKEN_BEATS : DATA_BEATS)) begin
        $display("ERROR %0d ns: frame of %0d beats with header %02h is longer than its type", $time,
                 packet_length, packet[0]);
        report_error;
      end
      own_whole = 1'b0;
      if (packet[0][6] || packet[0][3:2] == chip_id)
        own_packet;
      else
        forwarded_packet;

      // After a receiver reset with nothing left to forward, every frame is
      // a whole own packet, so a stale forwarded beat or mark shows here.
      if (own_only && !own_whole) begin
        $display("ERROR %0d ns: frame of %0d beats, header %02h, last beat %02h, where only whole own packets may leave after a receiver reset",
                 $time, packet_length, packet[0], packet[(packet_length - 1) % 64]);
        report_error;
      end
      if (own_only_armed && !(packet[0][6] || packet[0][3:2] == chip_id)) begin
        own_only_armed = 1'b0;
        own_only       = 1'b1;
      end
    end
  endtask

  // A forwarded header cuts an own packet one beat early, so exactly one idle
  // beat stands between them.
  task check_after_cut;
    begin
      if (tx_beat - cut_gap_beat != 1 || ring_tx_data[6] || ring_tx_data[3:2] == chip_id) begin
        $display("ERROR %0d ns: cut own packet followed by header %02h after %0d idle beats, expected a forwarded header after 1",
                 $time, ring_tx_data, tx_beat - cut_gap_beat);
        report_error;
      end
      cut_open = 1'b0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Own packets
  // --------------------------------------------------------------------------

  function integer compare_own;
    input integer index;
    integer position;
    integer equal;
    begin
      equal = 1;
      for (position = 0; position < packet_length && position < own_length[index] && position < 64; position = position + 1)
        if (packet[position] !== own_expect[own_start[index] + position][7:0])
          equal = 0;
      if (!equal || packet_length > own_length[index])
        compare_own = 0;
      else if (packet_length == own_length[index])
        compare_own = 2;
      else
        compare_own = 1;
    end
  endfunction

  task own_packet;
    reg     token;
    reg     well_formed;
    reg     disturbed;
    reg     matched;
    reg     [7:0] parity;
    integer search;
    integer result;
    begin
      token     = packet[0][6];
      disturbed = (own_reset_time >= packet_time - OWN_MARGIN_NS);
      parity    = 8'd0;
      for (beat = 0; beat < packet_length && beat < 64; beat = beat + 1)
        parity = parity ^ packet[beat];
      well_formed = packet[0][7] && packet[0][1:0] == 2'b00 && parity == 8'd0 &&
                    packet_length == (token ? 3 : 36);
      if (well_formed && token) begin
        own_tokens = own_tokens + 1;
        token_out_time = $realtime;
      end
      if (well_formed && !token)
        own_packets = own_packets + 1;

      // only the chip that holds the token sends its own packets
      if (!token && token_in_time < token_out_time) begin
        $display("ERROR %0d ns: own data packet %02h %02h %02h while another chip holds the token", $time,
                 packet[0], packet[1], packet[2]);
        report_error;
      end

      // next expected, skipping optional packets
      matched = 1'b0;
      search  = own_pointer;
      while (!matched && search < own_total) begin
        result = compare_own(search);
        if (result == 2) begin
          matched     = 1'b1;
          own_whole   = well_formed;
          own_pointer = search + 1;
        end else if (own_optional[search]) begin
          search = search + 1;
        end else begin
          search = own_total;
        end
      end

      // An own packet cut by a forwarded packet is the leading part of the
      // next expected one and takes its place.
      if (!matched && !disturbed && collisions_allowed > 0) begin
        search = own_pointer;
        while (!matched && search < own_total) begin
          if (compare_own(search) == 1)
            matched = 1'b1;
          else if (own_optional[search])
            search = search + 1;
          else
            search = own_total;
        end
        if (matched) begin
          $display("vct_tb: %0d ns own packet %0d cut to %0d beats by a forwarded packet", $time, search, packet_length);
          collisions_allowed = collisions_allowed - 1;
          own_cuts     = own_cuts + 1;
          own_pointer  = search + 1;
          cut_open     = 1'b1;
          cut_gap_beat = tx_beat;
        end
      end

      if (!matched && disturbed) begin
        if (!well_formed)
          $display("vct_tb: %0d ns own packet of %0d beats cut by a reset", $time, packet_length);
        else
          $display("vct_tb: %0d ns own packet of %0d beats not expected next, near a reset", $time, packet_length);
      end else if (!matched) begin
        if (!well_formed) begin
          $display("ERROR %0d ns: malformed own packet, %0d beats, header %02h, parity %02h", $time, packet_length, packet[0], parity);
          report_error;
        end

        // resynchronize on a later expected packet
        search = own_pointer;
        while (!matched && search < own_total && search < own_pointer + 1024) begin
          if (compare_own(search) == 2)
            matched = 1'b1;
          else
            search = search + 1;
        end
        if (matched) begin
          $display("ERROR %0d ns: %0d expected own packets missing before packet %0d (header %02h seq %02h beat2 %02h)",
                   $time, search - own_pointer, search, packet[0], packet[1], packet[2]);
          report_error;
          own_whole   = well_formed;
          own_pointer = search + 1;
        end else if (well_formed) begin
          if (own_pointer < own_total)
            $display("ERROR %0d ns: own packet %02h %02h %02h not expected, expected %02h %02h %02h (packet %0d)",
                     $time, packet[0], packet[1], packet[2],
                     own_expect[own_start[own_pointer]][7:0], own_expect[own_start[own_pointer] + 1][7:0],
                     own_expect[own_start[own_pointer] + 2][7:0], own_pointer);
          else
            $display("ERROR %0d ns: own packet %02h %02h %02h after the last expected one", $time,
                     packet[0], packet[1], packet[2]);
          report_error;
        end
      end
    end
  endtask

  // all mandatory own packets before index count have been sent
  task check_own;
    input [31:0] count;
    integer missing;
    begin
      missing = 0;
      for (entry = own_pointer; entry < count && entry < own_total; entry = entry + 1)
        if (!own_optional[entry])
          missing = missing + 1;
      if (missing != 0) begin
        $display("ERROR %0d ns: %0d expected own packets not sent (next is %0d of %0d)", $time, missing, own_pointer, own_total);
        report_error;
      end
      if (own_pointer < count && count <= own_total)
        own_pointer = count;
    end
  endtask

  // --------------------------------------------------------------------------
  // Forwarded packets
  // --------------------------------------------------------------------------

  function integer compare_forward;
    input integer index;
    integer position;
    integer equal;
    begin
      equal = 1;
      for (position = 0; position < packet_length && position < forward_length[index] && position < 64; position = position + 1)
        if (packet[position] !== forward_beat[(forward_start[index] + position) % FORWARD_BEATS])
          equal = 0;
      if (!equal || packet_length > forward_length[index])
        compare_forward = 0;
      else if (packet_length == forward_length[index])
        compare_forward = 2;
      else
        compare_forward = 1;
    end
  endfunction

  // A scripted collision may cut only the own packet ahead of its packet
  task leave_forward;
    begin
      if (forward_collide[forward_head])
        collisions_allowed = 0;
      forward_head = (forward_head + 1) % FORWARD_DEPTH;
    end
  endtask

  task forwarded_packet;
    reg     matched;
    integer result;
    real    delay_ps;
    begin
      matched = 1'b0;
      while (!matched && forward_head != forward_tail) begin
        result = compare_forward(forward_head);
        if (forward_lose[forward_head]) begin
          if (result != 0) begin
            $display("ERROR %0d ns: packet %02h %02h %02h forwarded although it began before the receiver could see a gap",
                     $time, packet[0], packet[1], packet[2]);
            report_error;
            matched = 1'b1;
          end
          leave_forward;
        end else if (result == 2) begin
          if (!forward_disturbed[forward_head]) begin
            delay_ps = (packet_time - forward_time[forward_head]) * 1000.0;
            if (delay_ps > passthrough_max_ps)
              passthrough_max_ps = delay_ps;
            passthrough_count = passthrough_count + 1;
            if (delay_ps > 70000.0) begin
              $display("ERROR %0d ns: pass-through of %0.2f ring clocks", $time, delay_ps / 10000.0);
              report_error;
            end
            if (latency_reference_ps < 0.0) begin
              latency_reference_ps = delay_ps;
            end else if (delay_ps > latency_reference_ps + LATENCY_SPREAD_PS ||
                         delay_ps < latency_reference_ps - LATENCY_SPREAD_PS) begin
              $display("ERROR %0d ns: pass-through of %0.2f ring clocks, %0.2f before since the last ring reset", $time,
                       delay_ps / 10000.0, latency_reference_ps / 10000.0);
              report_error;
            end
          end
          forwarded_packets = forwarded_packets + 1;
          leave_forward;
          matched = 1'b1;
        end else if (result == 1 && forward_disturbed[forward_head]) begin
          $display("vct_tb: %0d ns forwarded packet cut short after %0d beats near a reset", $time, packet_length);
          leave_forward;
          matched = 1'b1;
        end else if (forward_disturbed[forward_head]) begin
          leave_forward;
        end else begin
          $display("ERROR %0d ns: forwarded packet %02h %02h %02h of %0d beats, expected %02h %02h %02h of %0d beats", $time,
                   packet[0], packet[1], packet[2], packet_length,
                   forward_beat[forward_start[forward_head]], forward_beat[(forward_start[forward_head] + 1) % FORWARD_BEATS],
                   forward_beat[(forward_start[forward_head] + 2) % FORWARD_BEATS], forward_length[forward_head]);
          report_error;
          leave_forward;
          matched = 1'b1;
        end
      end
      if (!matched) begin
        $display("ERROR %0d ns: packet %02h %02h %02h of %0d beats sent that was neither own nor forwarded", $time,
                 packet[0], packet[1], packet[2], packet_length);
        report_error;
      end
    end
  endtask

  // every forwarded packet left, except those hit by a reset
  task check_forwarded;
    integer missing;
    begin
      missing = 0;
      while (forward_head != forward_tail) begin
        if (!forward_disturbed[forward_head] && !forward_lose[forward_head]) begin
          if (missing < 4)
            $display("ERROR %0d ns: packet %02h %02h %02h never forwarded", $time,
                     forward_beat[forward_start[forward_head]], forward_beat[(forward_start[forward_head] + 1) % FORWARD_BEATS],
                     forward_beat[(forward_start[forward_head] + 2) % FORWARD_BEATS]);
          missing = missing + 1;
        end
        forward_head = (forward_head + 1) % FORWARD_DEPTH;
      end
      if (missing != 0)
        report_error;
    end
  endtask

  // --------------------------------------------------------------------------
  // Collision phases
  // --------------------------------------------------------------------------

  task check_phases;
    input [31:0] count;
    integer seen;
    begin
      seen = 0;
      for (entry = 0; entry < OWN_PERIOD; entry = entry + 1)
        if (phase_seen[entry])
          seen = seen + 1;
      if (seen < count) begin
        $display("ERROR %0d ns: scripted collisions met %0d of the %0d beat phases of the own packet stream, expected %0d",
                 $time, seen, OWN_PERIOD, count);
        report_error;
      end else begin
        $display("vct_tb: scripted collisions met %0d of the %0d beat phases of the own packet stream", seen, OWN_PERIOD);
      end
    end
  endtask

endmodule
