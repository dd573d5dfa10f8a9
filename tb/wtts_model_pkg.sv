package wtts_model_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0004;
  localparam logic [15:0] REG_PORT_ENABLE = 16'h0008;
  localparam logic [15:0] REG_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] REG_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] REG_BLOCKED = 16'h0014;
  localparam logic [15:0] REG_GUARD_THRESHOLD = 16'h0018;
  localparam logic [15:0] REG_CT_MARKER = 16'h001C;
  localparam logic [15:0] REG_CYCLE_LEN = 16'h0020;
  localparam logic [15:0] REG_OFFSET_STEP = 16'h0024;
  localparam logic [15:0] REG_SCHEDULE = 16'h0028;
  localparam logic [15:0] REG_DISPATCH_COUNT = 16'h002C;
  localparam logic [15:0] REG_RC_TOLERANCE = 16'h0030;
  localparam logic [15:0] REG_WINDOW_WIDEN = 16'h0034;
  localparam logic [15:0] REG_BUFFER = 16'h0038;
  localparam logic [15:0] REG_HOST_STALL = 16'h003C;
  localparam logic [15:0] REG_PCF_DELAY = 16'h0040;
  localparam logic [15:0] REG_LOCAL_TIME = 16'h0044;
  localparam logic [15:0] REG_SYNC_TIME = 16'h0048;
  localparam logic [15:0] REG_CYCLE_START = 16'h004C;
  localparam logic [15:0] REG_LINK = 16'h0050;
  localparam logic [15:0] REG_BE_MASK = 16'h0080;
  localparam logic [15:0] REG_PORT_COUNTERS = 16'h0100;
  localparam logic [15:0] REG_HOST_COUNTERS = 16'h0200;
  localparam logic [15:0] FLOW_CONFIG_BASE = 16'h4000;
  localparam logic [15:0] SCHEDULE_BASE = 16'h5000;
  localparam logic [15:0] FLOW_STATE_BASE = 16'h6000;
  localparam logic [15:0] UNMAPPED_ADDRESS = 16'h3000;

  // counters of a port
  localparam int COUNT_RECEIVED = 'h00;
  localparam int COUNT_RX_ERRORS = 'h04;
  localparam int COUNT_DROPPED = 'h08;
  localparam int COUNT_CUT = 'h0C;
  localparam int COUNT_SENT = 'h10;
  localparam int COUNT_RELEASED = 'h14;
  localparam int COUNT_TOO_LONG = 'h18;
  localparam int COUNT_VIOLATIONS = 'h1C;

  // host counters
  localparam int HOST_COUNT_RECEIVED = 'h00;
  localparam int HOST_COUNT_DROPPED = 'h04;
  localparam int HOST_COUNT_SENT = 'h08;
  localparam int HOST_COUNT_RELEASED = 'h0C;
  localparam int HOST_COUNT_QUEUE_FULL = 'h10;

  // classes
  localparam int CLASS_BE = 0;
  localparam int CLASS_RC_LOW = 1;
  localparam int CLASS_RC_HIGH = 2;
  localparam int CLASS_TT = 3;
  localparam int CLASS_PCF = 4;

  localparam int HOST = 8;

  // timing of the interface in core cycles
  localparam int PREFETCH_LEAD = 64;
  localparam int WIRE_LATENCY = 8;
  localparam int GUARD = 12;
  localparam int BYTE_CYCLES = 6;
  localparam int LOOKAHEAD = 32768;
  localparam real TT_LATENCY_LIMIT_NS = 193.33;

  // flow state sweep and scan visits
  localparam int SWEEP_CYCLES = 512;
  localparam int SCAN_INTERVAL = 4096;

  // idle port cycles before a frame that waited for the one ahead of it, 12 byte times and the spread of
  // WIRE_LATENCY in the two launches, rounded up
  localparam int BACK_TO_BACK_GAP = 55;

  // stamp error of 2 core cycles plus one port cycle, rounded up
  localparam int STAMP_ERROR = 4;

  // a frame's commit is taken to follow its end on the wire within this many cycles
  localparam int COMMIT_MAX = 200;

  // a frame's header is taken to be judged within this many cycles of its stamp
  localparam int HEADER_MAX = 300;

  // transparent clock units per core cycle and per nanosecond
  localparam longint TC_PER_CYCLE = 873813;
  localparam real TC_PER_NS = 65536.0;

  typedef bit [7:0] byte_queue_t[$];

  function automatic bit [31:0] crc32(input byte_queue_t data);
    bit [31:0] crc = 0;
    crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic string class_name(int class_code);
    case (class_code)
      CLASS_BE: return "BE";
      CLASS_RC_LOW: return "RC low";
      CLASS_RC_HIGH: return "RC high";
      CLASS_TT: return "TT";
      CLASS_PCF: return "PCF";
      default: return $sformatf("class %0d", class_code);
    endcase
  endfunction

  // local count and simulation time
  class wtts_time;
    realtime core_period = 0.0;
    realtime anchor_time = 0.0;
    longint anchor_count = 0;
    bit aligned = 0;

    function new(realtime period);
      core_period = period;
      anchor_count = 1;
    endfunction

    function realtime time_of(longint count);
      return anchor_time + real'(count - anchor_count) * core_period;
    endfunction

    function longint count_at(realtime at);
      return anchor_count + longint'($floor((at - anchor_time) / core_period + 1.0e-6));
    endfunction
  endclass

  class wtts_frame;
    int serial = 0;
    int source = 0;
    int intent = 0;
    int flow_id = 0;
    bit [7:0] data[$];

    // faults injected on the wire, a runt going out without FCS after a short preamble
    bit bad_crc = 0;
    int rx_error_byte = 0;
    bit odd_dibit = 0;
    bit runt = 0;
    int preamble_dibits = 31;

    // host stream header
    bit [7:0] host_start = 0;
    int host_class = 0;
    bit [7:0] host_mask = 0;

    // sender
    longint start_cycle = 0;
    int gap_cycles = 0;
    bit exact = 0;
    bit [7:0] wire_data[$];

    // ingress, as seen by the bench
    longint stamp = 0;
    longint end_count = 0;
    realtime t_start = 0.0;
    realtime t_sfd = 0.0;
    realtime t_end = 0.0;
    bit ingress_done = 0;

    // prediction
    int class_code = 0;
    bit critical = 0;
    int entry = 0;
    bit [8:0] must = 0;
    bit [8:0] may = 0;
    bit [8:0] seen = 0;
    bit may_drop = 0;
    bit released = 0;
    bit reset_hit = 0;
    string verdict = "";
    bit violation = 0;
    bit rx_error = 0;

    // time-triggered record
    bit tt_accepted = 0;
    int tt_window = 0;
    bit [7:0] tt_mask = 0;
    bit [7:0] tt_done = 0;
    bit [7:0] tt_sent = 0;
    longint commit_min = 0;
    longint commit_max = 0;

    // protocol control frame
    longint tc_in = 0;
    longint host_stamp = 0;
    bit host_stamp_known = 0;
    longint tc_out[8] = '{default: 0};
    realtime pcf_rise[8] = '{default: 0.0};
    realtime pcf_sfd[8] = '{default: 0.0};

    // idle port cycles on the wire ahead of the frame, -1 after a quiet start
    int gap_before[8] = '{default: -1};

    function new();
      rx_error_byte = -1;
      gap_cycles = 48;
      host_start = 8'hA5;
      entry = -1;
      tt_window = -1;
    endfunction

    function int wire_length();
      return data.size() + 4;
    endfunction

    function string name();
      return $sformatf("frame %0d (%s from %s, %0d bytes)", serial, class_name(class_code),
                       source == HOST ? "host" : $sformatf("port %0d", source), data.size());
    endfunction

    // bytes 14 to 17 carry the serial, 34 to 41 of a PCF its transparent clock
    function void build(int length, bit [47:0] destination, int ether_type);
      bit [7:0] value;
      data.delete();
      for (int i = 0; i < 6; i++)
        data.push_back(destination[47 - 8 * i -: 8]);
      data.push_back(8'h02);
      data.push_back(8'h00);
      data.push_back(8'h00);
      data.push_back(8'h00);
      data.push_back(8'h00);
      data.push_back(8'(source));
      data.push_back(8'(ether_type >> 8));
      data.push_back(8'(ether_type));
      data.push_back(8'(serial >> 24));
      data.push_back(8'(serial >> 16));
      data.push_back(8'(serial >> 8));
      data.push_back(8'(serial));
      while (data.size() < length) begin
        value = 8'(serial * 7 + data.size() * 13);

        // a payload byte never looks like a host_rx start code
        if (value == 8'hA5)
          value = 8'h35;
        data.push_back(value);
      end
      if (intent == CLASS_PCF)
        set_transparent_clock(tc_in);
    endfunction

    function void set_transparent_clock(longint value);
      for (int i = 0; i < 8; i++)
        data[34 + i] = 8'(value >> (56 - 8 * i));
    endfunction

    function longint transparent_clock(input byte_queue_t bytes);
      longint value;
      value = 0;
      for (int i = 0; i < 8; i++)
        value = (value << 8) | longint'(bytes[34 + i]);
      return value;
    endfunction

    // data and FCS as they go on the wire
    function void make_wire();
      bit [31:0] fcs;
      wire_data = data;
      if (runt)
        return;
      fcs = crc32(data);
      if (bad_crc)
        fcs = fcs ^ 32'h0000_0100;
      for (int i = 0; i < 4; i++)
        wire_data.push_back(fcs[8 * i +: 8]);
    endfunction
  endclass

  // the cluster cycles and dispatch points as the time base and walker place them
  class wtts_timeline;
    bit enabled = 0;
    longint cycle_length = 0;
    bit [31:0] schedule[2][256] = '{default: '{default: 0}};
    int dispatch_count[2] = '{default: 0};
    int requested_half = 0;

    longint starts[$];
    int halves[$];
    int requests[$];
    longint steps[int];
    int version = 0;

    function void clear();
      version++;
      enabled = 0;
      starts.delete();
      halves.delete();
      requests.delete();
      steps.delete();
    endfunction

    function void enable(longint start, int active_half);
      clear();
      version++;
      enabled = 1;
      starts.push_back(start);
      halves.push_back(active_half);
      requests.push_back(requested_half);
    endfunction

    function void extend(longint limit);
      longint next_start;
      int last;
      if (!enabled || cycle_length == 0)
        return;
      while (starts[$] <= limit) begin
        last = starts.size() - 1;
        next_start = starts[last] + cycle_length;
        if (steps.exists(last + 1))
          next_start = next_start + steps[last + 1];
        starts.push_back(next_start);
        halves.push_back(requests[last]);
        requests.push_back(requested_half);
      end
    endfunction

    function int cycle_of(longint count);
      if (!enabled || starts.size() == 0 || count < starts[0])
        return -1;
      extend(count);
      for (int k = starts.size() - 1; k >= 0; k--)
        if (starts[k] <= count)
          return k;
      return -1;
    endfunction

    // cycles after the one following the write are placed again
    function void truncate_after(int cycle);
      version++;
      while (starts.size() > cycle + 2) begin
        void'(starts.pop_back());
        void'(halves.pop_back());
        void'(requests.pop_back());
      end
      requests[requests.size() - 1] = requested_half;
    endfunction

    function void write_step(longint count, int step);
      int cycle;
      cycle = cycle_of(count);
      if (cycle < 0)
        return;
      extend(count + 2 * cycle_length);
      truncate_after(cycle);
      if (steps.exists(cycle + 2))
        steps[cycle + 2] = steps[cycle + 2] + step;
      else
        steps[cycle + 2] = step;
    endfunction

    function void request_half(longint count, int half);
      int cycle;
      requested_half = half;
      cycle = cycle_of(count);
      if (cycle < 0)
        return;
      extend(count + 2 * cycle_length);
      truncate_after(cycle);
    endfunction

    // distance from a count to the nearest boundary, to keep writes away from boundaries
    function longint boundary_distance(longint count);
      int cycle;
      longint distance;
      cycle = cycle_of(count);
      if (cycle < 0)
        return 1 << 30;
      distance = count - starts[cycle];
      if (starts[cycle + 1] - count < distance)
        distance = starts[cycle + 1] - count;
      return distance;
    endfunction

    // the first dispatch point of a port after a count, on any flow
    function bit next_point(int port, longint after, output longint point, output int entry);
      int cycle;
      int half;
      bit [31:0] word;
      longint at;
      point = 0;
      entry = -1;
      if (!enabled || cycle_length == 0)
        return 0;
      cycle = cycle_of(after);
      if (cycle < 0)
        cycle = 0;
      for (int k = cycle; k < cycle + 64; k++) begin
        while (starts.size() <= k + 1)
          extend(starts[starts.size() - 1]);
        if (starts[k] > after + 4 * LOOKAHEAD)
          return 0;
        half = halves[k];
        for (int i = 0; i < dispatch_count[half] && i < 128; i++) begin
          word = schedule[half][128 + i];
          at = starts[k] + longint'(word[19:0]);
          if (int'(word[31:29]) == port && at > after) begin
            point = at;
            entry = int'(word[28:20]);
            return 1;
          end
        end
      end
      return 0;
    endfunction

    function bit window_hit(int cycle, longint count, int window, int widen);
      longint offset;
      longint open;
      longint close;
      int half;
      half = halves[cycle];
      offset = count - starts[cycle];
      open = longint'(schedule[half][2 * window][19:0]);
      close = longint'(schedule[half][2 * window + 1][19:0]);
      if (close >= open)
        return offset >= open - widen && offset <= close + widen;
      return offset >= open - widen || offset <= close + widen;
    endfunction
  endclass

  // register mirror, policing and forwarding rules
  class wtts_model;
    wtts_timeline timeline;

    bit [31:0] ct_marker = 0;
    bit [8:0] be_mask[8] = '{default: 0};
    int rc_tolerance = 0;
    int window_widen = 0;
    longint pcf_delay = 0;
    int guard_threshold = 0;
    bit [31:0] flow_low[512] = '{default: 0};
    bit [31:0] flow_high[512] = '{default: 0};

    // the low word before the last host write of each entry, and the counts that the write spans
    bit [31:0] flow_low_before[512] = '{default: 0};
    longint flow_written_from[512] = '{default: 0};
    longint flow_written_to[512] = '{default: 0};

    bit rc_valid[512] = '{default: 0};
    bit [30:0] rc_stamp[512] = '{default: 0};
    int tt_next[512] = '{default: 0};
    wtts_frame tt_record[512][$];

    int violations[8] = '{default: 0};
    bit blocked[8] = '{default: 0};

    // expected counter values
    int rx_errors[8] = '{default: 0};
    int policing_drops[8] = '{default: 0};
    int violation_count[8] = '{default: 0};
    int unknown_flows[8] = '{default: 0};
    int host_drops = 0;

    string ambiguity = "";

    function new();
      timeline = new();
      reset_core();
    endfunction

    function void reset_core();
      ct_marker = 32'h0300_0000;
      foreach (be_mask[i])
        be_mask[i] = '0;
      rc_tolerance = 32;
      window_widen = 4;
      pcf_delay = 7500;
      guard_threshold = 4;
      timeline.clear();
      timeline.cycle_length = 75000;
      timeline.dispatch_count[0] = 0;
      timeline.dispatch_count[1] = 0;
      timeline.requested_half = 0;
      foreach (rc_valid[i]) begin
        rc_valid[i] = 0;
        rc_stamp[i] = '0;
        tt_next[i] = 0;
        tt_record[i].delete();
        flow_written_from[i] = 0;
        flow_written_to[i] = 0;
      end
      foreach (violations[i]) begin
        violations[i] = 0;
        blocked[i] = 0;
        rx_errors[i] = 0;
        policing_drops[i] = 0;
        violation_count[i] = 0;
        unknown_flows[i] = 0;
      end
      host_drops = 0;
    endfunction

    function int signed_31(bit [30:0] value);
      return int'({value[30], value});
    endfunction

    function void add_violation(wtts_frame frame, string reason);
      frame.violation = 1;
      frame.verdict = reason;
      policing_drops[frame.source]++;
      violation_count[frame.source]++;
      violations[frame.source]++;
      if (guard_threshold != 0 && violations[frame.source] >= guard_threshold)
        blocked[frame.source] = 1;
    endfunction

    function void deliver(wtts_frame frame, bit [8:0] destinations);
      if (frame.may_drop || frame.reset_hit)
        frame.may = destinations;
      else
        frame.must = destinations;
    endfunction

    // a frame from a port, at its end on the wire, in order of the ends
    function void ingress(wtts_frame frame);
      bit [31:0] low;
      bit [31:0] high;
      bit [15:0] identifier;
      frame.class_code = CLASS_BE;
      frame.entry = -1;
      if (frame.rx_error) begin
        frame.verdict = "receive error";
        rx_errors[frame.source]++;
        return;
      end
      if (blocked[frame.source]) begin
        frame.verdict = "port blocked";
        policing_drops[frame.source]++;
        return;
      end
      frame.critical = {frame.data[0], frame.data[1], frame.data[2], frame.data[3]} == ct_marker;
      if (!frame.critical) begin
        deliver(frame, be_mask[frame.source]);
        frame.verdict = "BE";
        return;
      end
      identifier = {frame.data[4], frame.data[5]};
      frame.entry = int'(identifier[8:0]);
      low = flow_low[frame.entry];
      high = flow_high[frame.entry];
      if (tt_entry_changed(frame, identifier))
        return;
      if (!low[19] || low[15:0] != identifier) begin
        frame.class_code = frame.intent;
        unknown_flows[frame.source]++;
        add_violation(frame, "no entry serves the flow");
        return;
      end
      frame.class_code = int'(low[18:16]);
      case (frame.class_code)
        CLASS_RC_LOW, CLASS_RC_HIGH: police_rc(frame, low, high);
        CLASS_TT: police_tt(frame, low, high);
        CLASS_PCF: begin
          frame.verdict = "PCF";
          deliver(frame, low[28:20]);
        end
        default: begin
          ambiguity = $sformatf("%s uses entry %0d of unused class %0d", frame.name(), frame.entry,
                                frame.class_code);
        end
      endcase
    endfunction

    function void write_flow(int entry, bit [31:0] low, bit [31:0] high, longint from_count, longint to_count);
      flow_low_before[entry] = flow_low[entry];
      flow_written_from[entry] = from_count;
      flow_written_to[entry] = to_count;
      flow_low[entry] = low;
      flow_high[entry] = high;
    endfunction

    function bit serves_tt(bit [31:0] low, bit [15:0] identifier);
      return low[19] && low[18:16] == 3'(CLASS_TT) && low[15:0] == identifier;
    endfunction

    // the header was judged under a TT entry that the host rewrote before the frame ended, so the commit no
    // longer finds the flow TT and counts a violation
    function bit tt_entry_changed(wtts_frame frame, bit [15:0] identifier);
      int entry;
      entry = frame.entry;
      if (flow_written_to[entry] < frame.stamp || !serves_tt(flow_low_before[entry], identifier) ||
          serves_tt(flow_low[entry], identifier))
        return 0;
      if (flow_written_from[entry] <= frame.stamp + HEADER_MAX) begin
        ambiguity = $sformatf("%s met the write of entry %0d near its header", frame.name(), entry);
        return 1;
      end
      frame.class_code = CLASS_TT;
      add_violation(frame, "TT entry changed while the frame arrived");
      return 1;
    endfunction

    function void police_rc(wtts_frame frame, bit [31:0] low, bit [31:0] high);
      int distance;
      longint limit;
      int entry;
      entry = frame.entry;
      if (rc_valid[entry]) begin
        distance = signed_31(frame.stamp[30:0] - rc_stamp[entry]);
        limit = longint'(high[23:0]) - rc_tolerance;
        if (distance - 2 * STAMP_ERROR >= limit) begin
          frame.verdict = "RC gap kept";
        end
        else if (distance + 2 * STAMP_ERROR < limit) begin
          add_violation(frame, "RC gap too short");
          return;
        end
        else begin
          ambiguity = $sformatf("%s lies within the stamp error of its gap limit (%0d against %0d)",
                                frame.name(), distance, limit);
          return;
        end
      end
      else begin
        frame.verdict = "RC first";
      end
      rc_valid[entry] = 1;
      rc_stamp[entry] = frame.stamp[30:0];
      deliver(frame, low[28:20]);
    endfunction

    function int tt_search(int entry, bit [31:0] high, longint stamp);
      int first;
      int count;
      int window;
      int cycle;
      first = int'(high[5:0]);
      count = int'(high[9:6]) + 1;
      cycle = timeline.cycle_of(stamp);
      if (cycle < 0)
        return -1;
      for (int i = 0; i < count; i++) begin
        window = (tt_next[entry] + i) % count;
        if (timeline.window_hit(cycle, stamp, first + window, window_widen))
          return window;
      end
      return -1;
    endfunction

    function void police_tt(wtts_frame frame, bit [31:0] low, bit [31:0] high);
      int hit;
      int early;
      int late;
      int entry;
      entry = frame.entry;
      hit = tt_search(entry, high, frame.stamp);
      early = tt_search(entry, high, frame.stamp - STAMP_ERROR);
      late = tt_search(entry, high, frame.stamp + STAMP_ERROR);
      if (hit != early || hit != late) begin
        ambiguity = $sformatf("%s at offset %0d lies within the stamp error of a window edge",
                              frame.name(),
                              frame.stamp - timeline.starts[timeline.cycle_of(frame.stamp)]);
        return;
      end
      if (hit < 0) begin
        add_violation(frame, "TT outside its windows");
        return;
      end
      frame.verdict = $sformatf("TT in window %0d", hit);
      frame.tt_accepted = 1;
      frame.tt_window = hit;
      frame.tt_mask = low[27:20];
      frame.commit_min = frame.end_count;
      frame.commit_max = frame.end_count + COMMIT_MAX;
      tt_next[entry] = (hit + 1) % (int'(high[9:6]) + 1);
      tt_record[entry].push_back(frame);
    endfunction

    // a frame from the host stream
    function void host_ingress(wtts_frame frame);
      frame.class_code = frame.host_class;
      if (frame.host_start != 8'hA5) begin
        frame.verdict = "wrong start code";
        host_drops++;
        return;
      end
      if (!(frame.host_class inside {CLASS_BE, CLASS_RC_LOW, CLASS_RC_HIGH, CLASS_PCF})) begin
        frame.verdict = "class not allowed from the host";
        host_drops++;
        return;
      end
      if (frame.host_mask == 0) begin
        frame.verdict = "empty mask";
        host_drops++;
        return;
      end
      if (frame.data.size() < 60 || frame.data.size() > 1514) begin
        frame.verdict = "length out of range";
        host_drops++;
        return;
      end
      frame.verdict = "host frame";
      deliver(frame, {1'b0, frame.host_mask});
    endfunction

    // duration of a frame on the wire with its gap, in core cycles
    function longint duration(int length);
      return longint'(length + 24) * BYTE_CYCLES;
    endfunction

    // 1 fits, 0 too long, -1 too close to call
    function int tt_fits(int port, longint point, int length);
      longint following;
      int entry;
      longint finish;
      finish = point + WIRE_LATENCY + duration(length) + GUARD;
      if (!timeline.next_point(port, point, following, entry))
        return finish <= point + LOOKAHEAD ? 1 : -1;
      if (finish <= following - 2)
        return 1;
      if (finish > following + 2)
        return 0;
      return -1;
    endfunction

    // a host write of 0 to a TT flow state, which leaves no frame buffered
    function void clear_tt_state(int entry);
      foreach (tt_record[entry][i])
        tt_record[entry][i].tt_done = tt_record[entry][i].tt_mask;
      tt_record[entry].delete();
      tt_next[entry] = 0;
    endfunction

    function longint permanence_point(longint stamp, longint transparent_clock);
      return stamp + pcf_delay - longint'($floor(real'(transparent_clock) / TC_PER_CYCLE));
    endfunction
  endclass

  // expected outcome of every frame, checked against what leaves the switch
  class wtts_scoreboard;
    wtts_model model;
    wtts_time clock;
    realtime port_period = 0.0;

    wtts_frame frames[int];
    int last_serial[9][5][9] = '{default: '{default: '{default: 0}}};
    bit verbose = 0;
    int error_count = 0;
    int error_limit = 0;
    string first_error = "";

    // windows in which frames may be cut or lost by a reset
    realtime reset_from[$];
    realtime reset_to[$];

    // dispatch points already judged, per port
    longint judged[8] = '{default: 0};
    realtime last_rise[8] = '{default: 0.0};
    int last_gap[8] = '{default: -1};
    bit rise_pending[8] = '{default: 0};
    longint open_point[8] = '{default: 0};
    int open_entry[8] = '{default: 0};
    bit open_valid[8] = '{default: 0};
    bit cache_found[8] = '{default: 0};
    longint cache_point[8] = '{default: 0};
    int cache_entry[8] = '{default: 0};
    longint cache_after[8] = '{default: 0};
    int cache_version[8] = '{default: 0};

    // points at which a TT frame left or was due
    longint used_points[8][$];

    // what was seen, sixteen rather than nine because Verilator loses pushes into an array of queues
    // whose size is not a power of two
    int order_seen[16][$];
    wtts_frame pcf_seen[$];
    int pcf_port[$];
    realtime latency_max = 0.0;
    int tt_frames_sent = 0;
    int tt_missing = 0;
    int frames_lost = 0;
    int frames_in[9] = '{default: 0};
    int frames_out[9] = '{default: 0};
    int frames_cut[8] = '{default: 0};
    int frames_started[8] = '{default: 0};
    int too_long[8] = '{default: 0};
    longint wire_cycles[8] = '{default: 0};
    realtime first_rise[8] = '{default: 0.0};
    realtime rate_end[8] = '{default: 0.0};

    // with gap_to_point set, the frame ahead of a point at which a TT frame leaves or is due must end with its gap
    // by the point
    bit gap_to_point = 0;
    realtime rises[8][$];
    realtime finishes[8][$];

    function new(wtts_model model_handle, wtts_time clock_handle, realtime port_period_ns);
      model = model_handle;
      clock = clock_handle;
      port_period = port_period_ns;
      error_limit = 40;
      foreach (last_serial[i, j, k])
        last_serial[i][j][k] = 0;
      foreach (first_rise[p])
        first_rise[p] = -1.0;
      restart_points();
    endfunction

    function void error(string message);
      if (error_count == 0)
        first_error = message;
      error_count++;
      if (error_count <= error_limit)
        $display("ERROR at %0.1f ns: %s", $realtime, message);
    endfunction

    function void add(wtts_frame frame);
      frames[frame.serial] = frame;
    endfunction

    // judging starts again from the local count 0 after a core reset
    function void restart_points();
      foreach (judged[p]) begin
        judged[p] = 0;
        rise_pending[p] = 0;
        open_valid[p] = 0;
        cache_version[p] = -1;
      end
    endfunction

    function bit in_reset_window(realtime from_time, realtime to_time);
      foreach (reset_from[i])
        if (from_time <= reset_to[i] && to_time >= reset_from[i])
          return 1;
      return 0;
    endfunction

    function void reset_window(realtime from_time, realtime to_time);
      reset_from.push_back(from_time);
      reset_to.push_back(to_time);
    endfunction

    function void extend_reset_window(realtime to_time);
      reset_to[reset_to.size() - 1] = to_time;
    endfunction

    // frames on their way when a reset hits may be lost
    function void reset_hit(bit core, bit [8:0] destinations);
      foreach (frames[serial]) begin
        wtts_frame frame;
        frame = frames[serial];
        if ((frame.must & ~frame.seen & destinations) != 0) begin
          frame.may = frame.may | (frame.must & destinations);
          frame.must = frame.must & ~destinations;
          frame.reset_hit = 1;
        end
        if (core && frame.tt_accepted)
          frame.reset_hit = 1;
      end
    endfunction

    function void ingress_done(wtts_frame frame);
      frame.ingress_done = 1;
      frames_in[frame.source]++;

      // a frame met by a reset, or by the configuration that follows a core reset, may go anywhere or nowhere
      if (in_reset_window(frame.t_start, frame.t_end)) begin
        frame.reset_hit = 1;
        frame.may = 9'h1FF;
        frame.verdict = "met by a reset";
        return;
      end
      if (in_reset_window(frame.t_start, frame.t_end + 2000.0))
        frame.reset_hit = 1;
      if (frame.source == HOST)
        model.host_ingress(frame);
      else
        model.ingress(frame);
      if (model.ambiguity != "") begin
        error({"bench: ", model.ambiguity});
        model.ambiguity = "";
      end
      if (verbose)
        $display("%0.1f ns: in  %s, stamp %0d, end %0d, %s, to %09b or %09b", $realtime, frame.name(), frame.stamp,
                 frame.end_count, frame.verdict, frame.must, frame.may);
    endfunction

    function void tx_start(int port, realtime rise, int gap);
      last_rise[port] = rise;
      last_gap[port] = gap;
      frames_started[port]++;
      rise_pending[port] = 1;
      if (first_rise[port] < 0.0)
        first_rise[port] = rise;
    endfunction

    function bit point_after(int port, longint after, output longint point, output int entry);
      if (cache_version[port] != model.timeline.version || cache_after[port] != after) begin
        cache_version[port] = model.timeline.version;
        cache_after[port] = after;
        cache_found[port] = model.timeline.next_point(port, after, cache_point[port], cache_entry[port]);
      end
      point = cache_point[port];
      entry = cache_entry[port];
      return cache_found[port];
    endfunction

    // judge every dispatch point whose latency limit has passed
    function void judge_points(realtime at);
      longint point;
      int entry;
      realtime point_time;
      if (!clock.aligned)
        return;
      for (int port = 0; port < 8; port++) begin
        forever begin
          if (open_valid[port])
            break;
          if (!point_after(port, judged[port], point, entry))
            break;
          point_time = clock.time_of(point);
          if (at < point_time + TT_LATENCY_LIMIT_NS + port_period + 1.0)
            break;
          judged[port] = point;
          if (rise_pending[port] && last_rise[port] >= point_time - 0.001 &&
              last_rise[port] <= point_time + TT_LATENCY_LIMIT_NS) begin
            open_valid[port] = 1;
            open_point[port] = point;
            open_entry[port] = entry;
            rise_pending[port] = 0;
          end
          else begin
            tt_point(port, point, entry, null, 0.0);
          end
        end
      end
    endfunction

    function bit reset_near(realtime at);
      return in_reset_window(at - 2000.0, at + 2000.0);
    endfunction

    function void mark_done(int entry, int last, int port);
      for (int i = 0; i <= last; i++)
        model.tt_record[entry][i].tt_done[port] = 1;
    endfunction

    // the frame that a TT record hands to a port at a point, against what was seen
    function void tt_point(int port, longint point, int entry, wtts_frame observed, realtime rise);
      wtts_frame sure;
      int sure_index;
      int observed_index;
      longint cutoff;
      bit relaxed;
      int fits;
      realtime latency;
      if (entry < 0 || entry > 511)
        return;
      cutoff = point - PREFETCH_LEAD;
      relaxed = reset_near(clock.time_of(point));
      if (verbose)
        $display("%0.1f ns: point %0d of entry %0d on port %0d, %s", $realtime, point, entry, port,
                 observed == null ? "nothing seen" : observed.name());
      sure = null;
      sure_index = -1;
      observed_index = -1;
      foreach (model.tt_record[entry][i]) begin
        wtts_frame frame;
        frame = model.tt_record[entry][i];
        if (!frame.tt_mask[port])
          continue;
        if (frame.commit_max < cutoff) begin
          sure = frame;
          sure_index = i;
        end
        if (frame == observed)
          observed_index = i;
      end
      if (gap_to_point && (observed != null || (sure != null && !sure.tt_done[port])))
        check_gap(port, point, observed != null ? observed : sure);
      if (observed != null) begin
        latency = rise - clock.time_of(point);
        if (latency > latency_max)
          latency_max = latency;
        tt_frames_sent++;
        if (latency > TT_LATENCY_LIMIT_NS)
          error($sformatf("port %0d: %s started %0.1f ns after its dispatch point %0d", port,
                          observed.name(), latency, point));
        if (observed_index < 0) begin
          error($sformatf("port %0d: %s sent at point %0d of entry %0d, which does not hold it", port,
                          observed.name(), point, entry));
          return;
        end
        if (observed_index < sure_index)
          error($sformatf("port %0d: %s sent at point %0d although the newer frame %0d replaced it",
                          port, observed.name(), point, sure.serial));
        else if (observed.commit_min >= cutoff)
          error($sformatf("port %0d: %s sent at point %0d before it was committed", port,
                          observed.name(), point));
        if (observed.tt_sent[port])
          error($sformatf("port %0d: %s sent twice", port, observed.name()));
        else if (observed.tt_done[port] && !relaxed)
          error($sformatf("port %0d: %s sent at point %0d after it was released or replaced", port,
                          observed.name(), point));
        fits = model.tt_fits(port, point, observed.data.size());
        if (fits == 0)
          error($sformatf("port %0d: %s sent at point %0d although it does not fit before the next point",
                          port, observed.name(), point));
        mark_done(entry, observed_index, port);
        observed.tt_sent[port] = 1;
        used_points[port].push_back(point);
        return;
      end
      if (sure == null || sure.tt_done[port])
        return;
      if (relaxed || sure.reset_hit) begin
        mark_done(entry, sure_index, port);
        return;
      end
      fits = model.tt_fits(port, point, sure.data.size());
      if (fits < 0) begin
        error($sformatf("bench: %s is too close to the fit limit at point %0d", sure.name(), point));
        return;
      end
      mark_done(entry, sure_index, port);
      if (fits == 0) begin
        too_long[port]++;
        return;
      end
      used_points[port].push_back(point);
      tt_missing++;
      error($sformatf("port %0d: no TT frame at point %0d of entry %0d, %s was due", port, point, entry,
                      sure.name()));
    endfunction

    function void check_gap(int port, longint point, wtts_frame frame);
      realtime point_time;
      realtime gap_end;
      point_time = clock.time_of(point);
      for (int i = rises[port].size() - 1; i >= 0; i--)
        if (rises[port][i] < point_time - 0.001) begin
          gap_end = finishes[port][i] + 48.0 * port_period;
          if (gap_end > point_time + 0.001)
            error($sformatf("port %0d: the frame ahead of point %0d for %s ended at %0.1f ns, its gap %0.1f ns %s",
                            port, point, frame.name(), finishes[port][i], gap_end - point_time, "after the point"));
          return;
        end
    endfunction

    function bit cut_allowed(realtime from_time, realtime to_time);
      return in_reset_window(from_time - 1000.0, to_time + 1000.0);
    endfunction

    // a frame that left on a port, FCS checked and stripped by the receiver
    function void tx_frame(int port, byte_queue_t bytes, realtime rise, realtime sfd, realtime finish);
      int serial;
      wtts_frame frame;
      longint rise_count;
      longint end_count;
      bit tt_frame;

      frames_out[port]++;
      rises[port].push_back(rise);
      finishes[port].push_back(finish);
      wire_cycles[port] += longint'(bytes.size() + 24) * 4;
      rate_end[port] = rise + real'(bytes.size() + 24) * 4.0 * port_period;
      serial = int'({bytes[14], bytes[15], bytes[16], bytes[17]});
      if (!frames.exists(serial)) begin
        error($sformatf("port %0d: frame with unknown serial %0d", port, serial));
        return;
      end
      frame = frames[serial];
      order_seen[port].push_back(serial);
      if (verbose)
        $display("%0.1f ns: out %s on port %0d, rise at count %0d", $realtime, frame.name(), port,
                 clock.count_at(rise));
      tt_frame = frame.class_code == CLASS_TT && frame.tt_accepted;

      // the timely block keeps every other frame and its gap clear of a point at which a TT frame leaves
      rise_count = clock.count_at(rise);
      end_count = clock.count_at(finish + 48.0 * port_period);
      if (!cut_allowed(rise, finish))
        foreach (used_points[port][i])
          if ((tt_frame ? used_points[port][i] > rise_count : used_points[port][i] >= rise_count) &&
              used_points[port][i] <= end_count)
            error($sformatf("port %0d: %s from %0.1f to %0.1f ns overlaps dispatch point %0d at %0.1f ns",
                            port, frame.name(), rise, finish, used_points[port][i],
                            clock.time_of(used_points[port][i])));

      if (tt_frame) begin
        if (!open_valid[port]) begin
          error($sformatf("port %0d: %s started at %0.1f ns, at no dispatch point", port, frame.name(),
                          rise));
          return;
        end
        open_valid[port] = 0;
        if (open_entry[port] != frame.entry) begin
          error($sformatf("port %0d: %s of entry %0d sent at a point of entry %0d", port, frame.name(),
                          frame.entry, open_entry[port]));
          return;
        end
        compare(port, frame, bytes, 0);
        tt_point(port, open_point[port], open_entry[port], frame, rise);
        return;
      end
      // another frame may start at a point that holds no TT frame, since the point then passes unused;
      // tt_point fails the run if a TT frame was due there
      if (open_valid[port]) begin
        open_valid[port] = 0;
        tt_point(port, open_point[port], open_entry[port], null, 0.0);
      end
      if (!(frame.must[port] | frame.may[port])) begin
        error($sformatf("port %0d: %s is not expected here (%s)", port, frame.name(), frame.verdict));
        return;
      end
      if (frame.seen[port]) begin
        error($sformatf("port %0d: %s sent twice", port, frame.name()));
        return;
      end
      frame.seen[port] = 1;
      frame.gap_before[port] = last_gap[port];
      compare(port, frame, bytes, frame.class_code == CLASS_PCF);
      if (frame.class_code == CLASS_PCF) begin
        frame.tc_out[port] = frame.transparent_clock(bytes);
        frame.pcf_rise[port] = rise;
        frame.pcf_sfd[port] = sfd;
        pcf_seen.push_back(frame);
        pcf_port.push_back(port);
      end
      else begin
        check_order(port, frame);
      end
    endfunction

    function void check_order(int destination, wtts_frame frame);
      if (frame.serial <= last_serial[frame.source][frame.class_code][destination])
        error($sformatf("%s overtook frame %0d of its class on its way to %0d", frame.name(),
                        last_serial[frame.source][frame.class_code][destination], destination));
      else
        last_serial[frame.source][frame.class_code][destination] = frame.serial;
    endfunction

    function void compare(int destination, wtts_frame frame, byte_queue_t bytes, bit skip_clock);
      if (bytes.size() != frame.data.size()) begin
        error($sformatf("%s arrived at %0d with %0d bytes", frame.name(), destination, bytes.size()));
        return;
      end
      foreach (bytes[i]) begin
        if (skip_clock && i >= 34 && i <= 41)
          continue;
        if (bytes[i] != frame.data[i]) begin
          error($sformatf("%s arrived at %0d with byte %0d = %02h, sent %02h", frame.name(), destination, i,
                          bytes[i], frame.data[i]));
          return;
        end
      end
    endfunction

    // transparent clock against the residence from the arrival stamp to the delimiter on the egress port
    function void check_pcf(wtts_frame frame, int port);
      longint stamp;
      realtime residence;
      realtime added;
      realtime tolerance;
      longint permanence;
      if (frame.host_stamp_known) begin
        stamp = frame.host_stamp;
        tolerance = port_period;
      end
      else begin
        stamp = frame.stamp;
        tolerance = port_period + STAMP_ERROR * clock.core_period;
      end
      residence = frame.pcf_sfd[port] - clock.time_of(stamp);
      added = real'(frame.tc_out[port] - frame.tc_in) / TC_PER_NS;
      $display("PCF %0d on port %0d: residence %0.1f ns, transparent clock grew by %0.1f ns", frame.serial,
               port, residence, added);
      if (added < residence - tolerance || added > residence + tolerance)
        error($sformatf("port %0d: %s transparent clock grew by %0.1f ns, residence %0.1f ns", port,
                        frame.name(), added, residence));
      permanence = model.permanence_point(stamp, frame.tc_in);
      if (!frame.host_stamp_known)
        permanence = permanence - STAMP_ERROR;
      if (frame.pcf_rise[port] < clock.time_of(permanence))
        error($sformatf("port %0d: %s left at %0.1f ns, before its permanence point at %0.1f ns", port,
                        frame.name(), frame.pcf_rise[port], clock.time_of(permanence)));
    endfunction

    // a frame on host_tx, with its two header words
    function void host_frame(bit [31:0] header, bit [31:0] stamp, byte_queue_t bytes);
      int serial;
      wtts_frame frame;
      frames_out[HOST]++;
      if (bytes.size() < 18) begin
        error($sformatf("host: frame of %0d bytes", bytes.size()));
        return;
      end
      serial = int'({bytes[14], bytes[15], bytes[16], bytes[17]});
      if (!frames.exists(serial)) begin
        error($sformatf("host: frame with unknown serial %0d", serial));
        return;
      end
      frame = frames[serial];
      order_seen[HOST].push_back(serial);
      if (!(frame.must[HOST] | frame.may[HOST])) begin
        error($sformatf("host: %s is not expected here (%s)", frame.name(), frame.verdict));
        return;
      end
      if (frame.seen[HOST]) begin
        error($sformatf("host: %s sent twice", frame.name()));
        return;
      end
      frame.seen[HOST] = 1;
      if (header[31:24] != 8'h5A || int'(header[23:21]) != frame.class_code ||
          int'(header[20:17]) != frame.source || header[16:11] != 0 ||
          int'(header[10:0]) != frame.data.size())
        error($sformatf("host: %s has header %08h, expected class %0d, port %0d, length %0d", frame.name(),
                        header, frame.class_code, frame.source, frame.data.size()));
      if (longint'(stamp) < frame.stamp - STAMP_ERROR || longint'(stamp) > frame.stamp + STAMP_ERROR)
        error($sformatf("host: %s has stamp %0d, its delimiter was sampled at %0d", frame.name(), stamp,
                        frame.stamp));
      frame.host_stamp = longint'(stamp);
      frame.host_stamp_known = 1;
      compare(HOST, frame, bytes, 0);
      check_order(HOST, frame);
    endfunction

    function int position_of(int destination, int serial);
      foreach (order_seen[destination][i])
        if (order_seen[destination][i] == serial)
          return i;
      return -1;
    endfunction

    // frames still expected somewhere
    function int outstanding();
      int count;
      count = 0;
      foreach (frames[serial]) begin
        if ((frames[serial].must & ~frames[serial].seen) != 0)
          count++;
        else if (frames[serial].tt_accepted && !frames[serial].reset_hit &&
                 (frames[serial].tt_mask & ~frames[serial].tt_done) != 0)
          count++;
      end
      return count;
    endfunction

    // every frame that had to arrive did, and every TT frame met its points
    function void final_check();
      int lost;
      lost = 0;
      foreach (pcf_seen[i])
        check_pcf(pcf_seen[i], pcf_port[i]);
      foreach (open_valid[port])
        if (open_valid[port])
          error($sformatf("port %0d: TT frame of point %0d never ended", port, open_point[port]));
      foreach (frames[serial]) begin
        wtts_frame frame;
        frame = frames[serial];
        if (!frame.ingress_done) begin
          error($sformatf("bench: %s was never sent", frame.name()));
          continue;
        end
        if ((frame.must & ~frame.seen) != 0) begin
          lost++;
          error($sformatf("%s lost: expected at %09b, seen at %09b (%s)", frame.name(), frame.must,
                          frame.seen, frame.verdict));
        end
        else if (frame.tt_accepted && !frame.reset_hit && (frame.tt_mask & ~frame.tt_done) != 0) begin
          lost++;
          error($sformatf("%s never met its dispatch point on ports %08b", frame.name(),
                          frame.tt_mask & ~frame.tt_done));
        end
      end
      frames_lost = lost + tt_missing;
    endfunction

    // frames that may have been dropped and were seen nowhere, per source
    function int unseen_may(int source);
      int count;
      count = 0;
      foreach (frames[serial])
        if (frames[serial].source == source && frames[serial].ingress_done && frames[serial].may != 0 &&
            frames[serial].must == 0 && frames[serial].seen == 0 && !frames[serial].reset_hit &&
            !frames[serial].released)
          count++;
      return count;
    endfunction

    function int seen_at(int source, int destination);
      int count;
      count = 0;
      foreach (frames[serial])
        if (frames[serial].source == source && frames[serial].seen[destination])
          count++;
      return count;
    endfunction
  endclass

endpackage
