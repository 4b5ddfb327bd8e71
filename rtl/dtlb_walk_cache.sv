// Walk cache: two ways of tag and data macros holding table descriptors of levels 0 to 2.
module dtlb_walk_cache
  import dtlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PROBE FROM THE WALKER
  input  logic        probe_valid,
  input  wc_key_t     probe_key,
  input  logic [2:0]  probe_index,
  output logic        probe_ready,
  output logic        result_valid,       // two cycles after the probe
  output logic [2:0]  result_index,
  output logic        result_hit,
  output logic [35:0] result_next,

  // FILL FROM THE WALKER
  input  logic        fill_valid,         // dropped while another fill is in progress
  input  wc_key_t     fill_key,
  input  logic [35:0] fill_next,
  input  logic        fill_cancel,
  output logic        busy,

  // SWEEP
  input  logic        sweep_start,
  input  logic        sweep_init,
  input  inval_t      sweep_inval,
  output logic        sweep_done,

  // CONTROLS AND ERRORS
  input  logic        miss_force,
  input  logic        parity_disable,
  input  logic        multiple_disable,
  input  logic        parity_force,
  output logic        parity_force_used,
  output error_t      error,

  // DIAGNOSTIC READ
  input  logic        diag_req,
  input  logic [6:0]  diag_set,
  input  logic        diag_way,
  output logic        diag_done,          // one cycle, with the words below
  output logic [63:0] diag_tag,
  output logic [63:0] diag_data
);

  // ACCESS KINDS
  localparam logic [1:0] ACCESS_PROBE = 2'd0;
  localparam logic [1:0] ACCESS_FILL = 2'd1;
  localparam logic [1:0] ACCESS_SWEEP = 2'd2;
  localparam logic [1:0] ACCESS_DIAG = 2'd3;

  // FILL STATES
  localparam logic [1:0] FILL_IDLE = 2'd0;
  localparam logic [1:0] FILL_READ = 2'd1;
  localparam logic [1:0] FILL_COMPARE = 2'd2;
  localparam logic [1:0] FILL_WRITE = 2'd3;

  // SWEEP STATES
  localparam logic [2:0] SWEEP_IDLE = 3'd0;
  localparam logic [2:0] SWEEP_INIT = 3'd1;
  localparam logic [2:0] SWEEP_READ = 3'd2;
  localparam logic [2:0] SWEEP_COMPARE = 3'd3;
  localparam logic [2:0] SWEEP_WRITE = 3'd4;

  // SET INDEX OF A KEY
  function automatic logic [6:0] key_set(input wc_key_t key);
    case (key.level)
      2'd0: return key.page[33:27];
      2'd1: return key.page[24:18];
      default: return key.page[15:9];
    endcase
  endfunction

  // TAG WORD OF A KEY
  function automatic logic [63:0] key_tag(input wc_key_t key);
    logic [26:0] address;
    address = key.page[35:9];
    if (key.level == 2'd0) begin
      address[17:0] = '0;
    end
    if (key.level == 2'd1) begin
      address[8:0] = '0;
    end
    return {key.asid, address, key.vmid, key.ns, key.stage2, key.level, 1'b1};
  endfunction

  // MACRO PORT SIGNALS
  logic [WC_WAYS-1:0] tag_ce;
  logic [WC_WAYS-1:0] data_ce;
  logic               access_write;
  logic [6:0]         access_set;
  logic [63:0]        tag_wdata;
  logic [63:0]        data_wdata;
  logic [63:0]        tag_rdata [WC_WAYS];
  logic [63:0]        data_rdata [WC_WAYS];

  // ISSUED ACCESSES
  logic issue_read;
  logic [1:0] issue_kind;
  logic issue_probe;
  logic issue_fill_read;
  logic issue_fill_write;
  logic issue_diag;
  logic issue_error_write;

  // READ STAGE
  logic        read_valid;
  logic [1:0]  read_kind;
  logic [6:0]  read_set;
  logic [2:0]  read_index;
  logic        read_way;
  logic [63:0] read_tag;                  // expected tag of a probe

  // PENDING ERROR INVALIDATION
  logic        error_write;
  logic [6:0]  error_set;
  logic [1:0]  error_ways;

  // FILL
  logic [1:0]  fill_state;
  logic [63:0] fill_tag;
  logic [6:0]  fill_set;
  logic [35:0] fill_address;
  logic        fill_way;
  logic        replace_way;               // alternates when both ways hold other entries

  // SWEEP
  logic [2:0]  sweep_state;
  logic [6:0]  sweep_set;
  inval_t      sweep_operation;
  logic [1:0]  sweep_ways;

  // DIAGNOSTIC READ
  logic        diag_pending;
  logic [6:0]  diag_set_held;
  logic        diag_way_held;

  // MACROS
  for (genvar way = 0; way < WC_WAYS; way++) begin : g_way
    dtlb_sram_128x64 u_tag (
      .clk   (clk),
      .ce    (tag_ce[way]),
      .we    (access_write),
      .addr  (access_set),
      .wdata (tag_wdata),
      .rdata (tag_rdata[way])
    );

    dtlb_sram_128x64 u_data (
      .clk   (clk),
      .ce    (data_ce[way]),
      .we    (access_write),
      .addr  (access_set),
      .wdata (data_wdata),
      .rdata (data_rdata[way])
    );
  end

  // PORT ARBITRATION
  // A running sweep owns the port. Writes go ahead of reads, so a decided write never waits on a probe.
  assign probe_ready = (sweep_state == SWEEP_IDLE)
                    && !error_write
                    && (fill_state != FILL_WRITE)
                    && (fill_state != FILL_READ)
                    && !diag_pending;

  always_comb begin
    tag_ce = '0;
    data_ce = '0;
    access_write = 1'b0;
    access_set = '0;
    tag_wdata = '0;
    data_wdata = '0;
    issue_read = 1'b0;
    issue_kind = ACCESS_PROBE;
    issue_probe = 1'b0;
    issue_fill_read = 1'b0;
    issue_fill_write = 1'b0;
    issue_diag = 1'b0;
    issue_error_write = 1'b0;

    if (sweep_state == SWEEP_INIT) begin
      tag_ce = '1;
      data_ce = '1;
      access_write = 1'b1;
      access_set = sweep_set;
    end else if (sweep_state == SWEEP_READ) begin
      tag_ce = '1;
      data_ce = '1;
      access_set = sweep_set;
      issue_read = 1'b1;
      issue_kind = ACCESS_SWEEP;
    end else if (sweep_state == SWEEP_WRITE) begin
      tag_ce = sweep_ways;
      access_write = 1'b1;
      access_set = sweep_set;
    end else if (sweep_state == SWEEP_COMPARE) begin
      access_set = sweep_set;
    end else if (error_write) begin
      tag_ce = error_ways;
      access_write = 1'b1;
      access_set = error_set;
      issue_error_write = 1'b1;
    end else if ((fill_state == FILL_WRITE) && !fill_cancel) begin
      tag_ce[fill_way] = 1'b1;
      data_ce[fill_way] = 1'b1;
      access_write = 1'b1;
      access_set = fill_set;
      tag_wdata = fill_tag;
      data_wdata[63] = (^fill_address) ^ parity_force;
      data_wdata[62] = (^fill_tag) ^ parity_force;
      data_wdata[47:12] = fill_address;
      issue_fill_write = 1'b1;
    end else if (diag_pending) begin
      tag_ce = '1;
      data_ce = '1;
      access_set = diag_set_held;
      issue_read = 1'b1;
      issue_kind = ACCESS_DIAG;
      issue_diag = 1'b1;
    end else if ((fill_state == FILL_READ) && !fill_cancel) begin
      tag_ce = '1;
      data_ce = '1;
      access_set = fill_set;
      issue_read = 1'b1;
      issue_kind = ACCESS_FILL;
      issue_fill_read = 1'b1;
    end else if (probe_valid) begin
      tag_ce = '1;
      data_ce = '1;
      access_set = key_set(probe_key);
      issue_read = 1'b1;
      issue_kind = ACCESS_PROBE;
      issue_probe = 1'b1;
    end
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_read) begin
      read_kind <= issue_kind;
      read_set <= access_set;
      read_index <= probe_index;
      read_way <= diag_way_held;
    end
  end

  logic probe_clk;

  dtlb_clock_gate u_gate_probe (
    .clk         (clk),
    .enable      (issue_probe),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    read_tag <= key_tag(probe_key);
  end

  // WAY CHECKS ON READ DATA
  logic [WC_WAYS-1:0] way_valid;
  logic [WC_WAYS-1:0] parity_error;
  logic [WC_WAYS-1:0] probe_match;
  logic [WC_WAYS-1:0] fill_match;
  logic [WC_WAYS-1:0] fill_free;
  logic [WC_WAYS-1:0] sweep_match;

  always_comb begin
    for (int way = 0; way < WC_WAYS; way++) begin
      way_valid[way] = tag_rdata[way][0];
      parity_error[way] = way_valid[way]
                       && !parity_disable
                       && (((^tag_rdata[way]) != data_rdata[way][62])
                        || ((^data_rdata[way][47:12]) != data_rdata[way][63]));
      probe_match[way] = (tag_rdata[way] == read_tag) && !parity_error[way] && !miss_force;
      fill_match[way] = (tag_rdata[way] == fill_tag) && !parity_error[way];
      fill_free[way] = !way_valid[way] || parity_error[way];
      sweep_match[way] = way_valid[way]
                      && ((sweep_operation.op == OP_ALL)
                       || ((tag_rdata[way][20:5] == sweep_operation.vmid) && (tag_rdata[way][4] == sweep_operation.ns))
                       || parity_error[way]);
    end
  end

  // PROBE RESULT
  logic probe_compare;
  logic probe_multiple;
  logic probe_hit;
  logic probe_error;
  logic [1:0] probe_error_ways;

  assign probe_compare = read_valid && (read_kind == ACCESS_PROBE);
  assign probe_multiple = (&probe_match) && !multiple_disable;
  assign probe_hit = (|probe_match) && !probe_multiple;
  assign probe_error = probe_compare && ((|parity_error) || probe_multiple);
  assign probe_error_ways = probe_multiple ? 2'b11 : parity_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= probe_compare;
    end
  end

  logic result_clk;

  dtlb_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (probe_compare),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_index <= read_index;
    result_hit <= probe_hit;
    result_next <= probe_match[0] ? data_rdata[0][47:12] : data_rdata[1][47:12];
  end

  // ERROR INVALIDATION AND LOG
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_write <= 1'b0;
      error <= '0;
    end else begin
      if (probe_error) begin
        error_write <= 1'b1;
      end else if (issue_error_write) begin
        error_write <= 1'b0;
      end
      error.valid <= probe_error;
      if (probe_error) begin
        error.multiple <= probe_multiple;
        error.index <= {1'b0, read_set};
        error.ways <= {2'b00, probe_error_ways};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_error) begin
      error_set <= read_set;
      error_ways <= probe_error_ways;
    end
  end

  // FILL
  logic fill_compare;
  logic fill_capture;
  logic fill_choice;

  assign fill_compare = read_valid && (read_kind == ACCESS_FILL) && (fill_state == FILL_COMPARE);
  assign fill_capture = (fill_state == FILL_IDLE) && fill_valid && !fill_cancel;

  always_comb begin
    if (fill_match[0]) begin
      fill_choice = 1'b0;
    end else if (fill_match[1]) begin
      fill_choice = 1'b1;
    end else if (fill_free[0]) begin
      fill_choice = 1'b0;
    end else if (fill_free[1]) begin
      fill_choice = 1'b1;
    end else begin
      fill_choice = replace_way;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_IDLE;
      replace_way <= 1'b0;
      parity_force_used <= 1'b0;
    end else begin
      parity_force_used <= issue_fill_write && parity_force;
      if (fill_cancel) begin
        fill_state <= FILL_IDLE;
      end else begin
        case (fill_state)
          FILL_IDLE: begin
            if (fill_valid) begin
              fill_state <= FILL_READ;
            end
          end
          FILL_READ: begin
            if (issue_fill_read) begin
              fill_state <= FILL_COMPARE;
            end
          end
          FILL_COMPARE: begin
            fill_state <= FILL_WRITE;
          end
          default: begin
            if (issue_fill_write) begin
              fill_state <= FILL_IDLE;
            end
          end
        endcase
      end
      if (fill_compare && !(|fill_match) && !(|fill_free)) begin
        replace_way <= !replace_way;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_compare) begin
      fill_way <= fill_choice;
    end
  end

  logic fill_clk;

  dtlb_clock_gate u_gate_fill (
    .clk         (clk),
    .enable      (fill_capture),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_tag <= key_tag(fill_key);
    fill_set <= key_set(fill_key);
    fill_address <= fill_next;
  end

  // SWEEP
  logic sweep_last;

  assign sweep_last = (sweep_set == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_set <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_set <= '0;
            sweep_state <= sweep_init ? SWEEP_INIT : SWEEP_READ;
          end
        end
        SWEEP_INIT: begin
          sweep_set <= sweep_set + 7'd1;
          if (sweep_last) begin
            sweep_state <= SWEEP_IDLE;
            sweep_done <= 1'b1;
          end
        end
        SWEEP_READ: begin
          sweep_state <= SWEEP_COMPARE;
        end
        SWEEP_COMPARE: begin
          if (|sweep_match) begin
            sweep_state <= SWEEP_WRITE;
          end else if (sweep_last) begin
            sweep_state <= SWEEP_IDLE;
            sweep_done <= 1'b1;
          end else begin
            sweep_set <= sweep_set + 7'd1;
            sweep_state <= SWEEP_READ;
          end
        end
        default: begin
          if (sweep_last) begin
            sweep_state <= SWEEP_IDLE;
            sweep_done <= 1'b1;
          end else begin
            sweep_set <= sweep_set + 7'd1;
            sweep_state <= SWEEP_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_state == SWEEP_COMPARE) begin
      sweep_ways <= sweep_match;
    end
  end

  logic sweep_clk;

  dtlb_clock_gate u_gate_sweep (
    .clk         (clk),
    .enable      (sweep_start),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    sweep_operation <= sweep_inval;
  end

  // DIAGNOSTIC READ
  // The register file holds the words, so they are passed on straight from the macros in their valid cycle.
  assign diag_done = read_valid && (read_kind == ACCESS_DIAG);
  assign diag_tag = tag_rdata[read_way];
  assign diag_data = data_rdata[read_way];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_pending <= 1'b0;
    end else begin
      if (diag_req) begin
        diag_pending <= 1'b1;
      end else if (issue_diag) begin
        diag_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (diag_req) begin
      diag_set_held <= diag_set;
      diag_way_held <= diag_way;
    end
  end

  // WALKER ACTIVITY
  assign busy = (read_valid && ((read_kind == ACCESS_PROBE) || (read_kind == ACCESS_FILL)))
             || result_valid
             || error_write
             || (fill_state != FILL_IDLE);

endmodule
