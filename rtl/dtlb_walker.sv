// Table walker: one shared step datapath over the miss-address-file contexts.
module dtlb_walker
  import dtlb_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // CONTEXTS
  input  key_t                   entry_key [MAF_ENTRIES],
  input  walk_t                  entry_walk [MAF_ENTRIES],
  input  walk_buffer_t           entry_buffer [MAF_ENTRIES],
  input  logic [MAF_ENTRIES-1:0] entry_buffered,
  input  logic [MAF_ENTRIES-1:0] entry_no_fill,
  output logic                   step_valid,
  output logic [2:0]             step_index,
  output walk_t                  step_walk,
  output logic                   step_consume,      // buffer used up

  // WALK CACHE
  output logic                   probe_valid,
  output wc_key_t                probe_key,
  output logic [2:0]             probe_index,
  input  logic                   probe_ready,
  output logic                   wc_fill_valid,
  output wc_key_t                wc_fill_key,
  output logic [35:0]            wc_fill_next,
  input  logic                   wc_busy,

  // DESCRIPTOR REQUESTS
  output logic                   wk_req_valid,
  input  logic                   wk_req_ready,
  output logic [47:0]            wk_req_addr,
  output logic [2:0]             wk_req_id,
  output logic                   wk_req_ns,

  // TRANSLATION REGIME
  input  logic [35:0]            ttbr0_base,
  input  logic [35:0]            ttbr1_base,
  input  logic [63:0]            mair,
  input  logic [35:0]            vttbr_base,
  input  logic                   stage2_enable,

  // MAINTENANCE
  input  logic                   walker_hold,
  output logic                   walker_idle
);

  // DESCRIPTOR REQUEST
  typedef struct packed {
    logic [47:0] addr;
    logic [2:0]  id;
    logic        ns;
  } request_t;

  // TABLE INDEX OF A PAGE AT A LEVEL
  function automatic logic [8:0] table_index(input logic [35:0] page, input logic [1:0] level);
    case (level)
      2'd0: return page[35:27];
      2'd1: return page[26:18];
      2'd2: return page[17:9];
      default: return page[8:0];
    endcase
  endfunction

  // SELECT
  logic [MAF_ENTRIES-1:0] eligible;
  logic                   select_found;
  logic [2:0]             select_index;
  logic [2:0]             last_index;
  logic                   exe_valid;
  logic [2:0]             exe_index;

  always_comb begin
    for (int entry = 0; entry < MAF_ENTRIES; entry++) begin
      eligible[entry] = !walker_hold
                     && !(exe_valid && (exe_index == 3'(entry)))
                     && ((entry_walk[entry].phase == WALK_PROBE)
                      || (entry_walk[entry].phase == WALK_READ)
                      || ((entry_walk[entry].phase == WALK_WAIT) && entry_buffered[entry]));
    end
  end

  // Round robin from the entry after the last one stepped
  logic [MAF_ENTRIES-1:0] eligible_above;
  logic [2:0]             lowest_above;
  logic [2:0]             lowest_any;

  always_comb begin
    lowest_above = '0;
    lowest_any = '0;
    for (int entry = 0; entry < MAF_ENTRIES; entry++) begin
      eligible_above[entry] = eligible[entry] && (3'(entry) > last_index);
    end
    for (int entry = MAF_ENTRIES - 1; entry >= 0; entry--) begin
      if (eligible_above[entry]) begin
        lowest_above = 3'(entry);
      end
      if (eligible[entry]) begin
        lowest_any = 3'(entry);
      end
    end
  end

  assign select_found = |eligible;
  assign select_index = (|eligible_above) ? lowest_above : lowest_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exe_valid <= 1'b0;
      exe_index <= '0;
      last_index <= '0;
    end else begin
      exe_valid <= select_found;
      if (select_found) begin
        exe_index <= select_index;
        last_index <= select_index;
      end
    end
  end

  // STEP OPERANDS
  walk_t        walk;
  key_t         key;
  walk_buffer_t buffer;
  logic         stage2;
  logic [1:0]   level;
  logic [35:0]  page;
  logic [35:0]  table_base;
  logic [47:0]  descriptor;

  assign walk = entry_walk[exe_index];
  assign key = entry_key[exe_index];
  assign buffer = entry_buffer[exe_index];
  assign stage2 = walk.stage2_walk;
  assign level = stage2 ? walk.s2_level : walk.s1_level;
  assign page = stage2 ? walk.s1_table : key.vpn;
  // A stage-2 table base is never stored. It is VTTBR at level 0 and otherwise the next-table field of the
  // buffered answer that led to this read, which stays in the buffer until the read is answered.
  assign table_base = !stage2 ? walk.s1_table : ((level == 2'd0) ? vttbr_base : buffer.data[47:12]);
  assign descriptor = buffer.data;

  // DESCRIPTOR DECODE
  logic        table_descriptor;
  logic        leaf_descriptor;
  logic [1:0]  leaf_size;
  logic [35:0] leaf_mask;
  logic [35:0] output_page;
  logic [1:0]  final_size;

  assign table_descriptor = (descriptor[1:0] == 2'b11) && (level != 2'd3);
  assign leaf_descriptor = ((descriptor[1:0] == 2'b01) && ((level == 2'd1) || (level == 2'd2)))
                        || ((descriptor[1:0] == 2'b11) && (level == 2'd3));
  assign leaf_size = (level == 2'd1) ? SIZE_1G : ((level == 2'd2) ? SIZE_2M : SIZE_4K);
  assign leaf_mask = size_mask(leaf_size);
  assign output_page = (descriptor[47:12] & leaf_mask) | (page & ~leaf_mask);
  assign final_size = (leaf_size < walk.s1_size) ? leaf_size : walk.s1_size;

  // STEP
  logic       request_push;
  logic       request_space;
  request_t   request_new;
  wc_key_t    step_key;

  always_comb begin
    step_key.level = level;
    step_key.stage2 = stage2;
    step_key.ns = key.ns;
    step_key.vmid = key.vmid;
    step_key.asid = stage2 ? 16'd0 : key.asid;
    step_key.page = page;
  end

  assign probe_key = step_key;
  assign probe_index = exe_index;
  assign wc_fill_key = step_key;
  assign wc_fill_next = descriptor[47:12];

  assign request_new.addr = {table_base, table_index(page, level), 3'b000};
  assign request_new.id = exe_index;
  assign request_new.ns = key.ns;

  always_comb begin
    step_walk = walk;
    step_valid = 1'b0;
    step_consume = 1'b0;
    probe_valid = 1'b0;
    request_push = 1'b0;
    wc_fill_valid = 1'b0;

    if (exe_valid && !walker_hold) begin
      case (walk.phase)

        // WALK-CACHE PROBE
        WALK_PROBE: begin
          if (probe_ready) begin
            probe_valid = 1'b1;
            step_valid = 1'b1;
            step_walk.phase = WALK_WAIT;
          end
        end

        // DESCRIPTOR READ
        WALK_READ: begin
          if (request_space) begin
            request_push = 1'b1;
            step_valid = 1'b1;
            step_walk.phase = WALK_WAIT;
          end
        end

        // ANSWER OF A PROBE OR READ
        WALK_WAIT: begin
          if (entry_buffered[exe_index]) begin
            step_valid = 1'b1;
            step_consume = 1'b1;

            if ((buffer.probe && buffer.hit) || (!buffer.probe && !buffer.error && table_descriptor)) begin
              // Next table, from the walk cache or a table descriptor
              if (!buffer.probe) begin
                wc_fill_valid = !entry_no_fill[exe_index];
              end
              if (stage2) begin
                step_walk.s2_level = level + 2'd1;
                step_walk.phase = WALK_READ;
              end else begin
                step_walk.s1_table = descriptor[47:12];
                step_walk.s1_level = level + 2'd1;
                step_walk.phase = WALK_READ;
                if (stage2_enable) begin
                  step_walk.stage2_walk = 1'b1;
                  step_walk.s2_level = 2'd2;
                  step_walk.phase = WALK_PROBE;
                end
              end

            end else if (buffer.probe && (level != 2'd0)) begin
              // Probe the next level up
              if (stage2) begin
                step_walk.s2_level = level - 2'd1;
              end else begin
                step_walk.s1_level = level - 2'd1;
              end
              step_walk.phase = WALK_PROBE;

            end else if (buffer.probe) begin
              // Every level missed, start from the base register
              if (stage2) begin
                step_walk.s2_level = 2'd0;
                step_walk.phase = WALK_READ;
              end else begin
                step_walk.s1_table = key.vpn[35] ? ttbr1_base : ttbr0_base;
                step_walk.s1_level = 2'd0;
                step_walk.phase = WALK_READ;
                if (stage2_enable) begin
                  step_walk.stage2_walk = 1'b1;
                  step_walk.s2_level = 2'd2;
                  step_walk.phase = WALK_PROBE;
                end
              end

            end else if (buffer.error) begin
              step_walk.fault = 1'b1;
              step_walk.fault_code = {stage2, FSC_EXTERNAL[5:2], level};
              step_walk.phase = WALK_DONE;

            end else if (!leaf_descriptor) begin
              step_walk.fault = 1'b1;
              step_walk.fault_code = {stage2, FSC_TRANSLATION[5:2], level};
              step_walk.phase = WALK_DONE;

            end else if (!descriptor[10]) begin
              step_walk.fault = 1'b1;
              step_walk.fault_code = {stage2, FSC_ACCESS_FLAG[5:2], level};
              step_walk.phase = WALK_DONE;

            end else if (!stage2) begin
              // Stage-1 leaf
              step_walk.attr = mair[{descriptor[4:2], 3'b000} +: 8];
              step_walk.sh = descriptor[9:8];
              step_walk.ap = descriptor[7:6];
              step_walk.global_page = !descriptor[11];
              step_walk.s1_size = leaf_size;
              if (stage2_enable) begin
                step_walk.s1_table = output_page;
                step_walk.leaf_found = 1'b1;
                step_walk.stage2_walk = 1'b1;
                step_walk.s2_level = 2'd2;
                step_walk.phase = WALK_PROBE;
              end else begin
                step_walk.s1_table = output_page & leaf_mask;
                step_walk.size = leaf_size;
                step_walk.s2ap = 2'b11;
                step_walk.s2 = 1'b0;
                step_walk.phase = WALK_DONE;
              end

            end else if (walk.leaf_found) begin
              // Stage-2 leaf for the output address
              step_walk.s1_table = output_page & size_mask(final_size);
              step_walk.size = final_size;
              step_walk.s2ap = descriptor[7:6];
              step_walk.s2 = 1'b1;
              step_walk.stage2_walk = 1'b0;
              step_walk.phase = WALK_DONE;

            end else begin
              // Stage-2 leaf for a stage-1 table
              step_walk.s1_table = output_page;
              step_walk.stage2_walk = 1'b0;
              step_walk.phase = WALK_READ;
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign step_index = exe_index;

  // REQUEST REGISTERS
  // The output register holds a request until it is taken. A second register behind it lets the walker
  // issue while the output waits, and keeps wk_req_ready off every path but the load of these two.
  logic     skid_valid;
  request_t skid_request;
  request_t out_request;
  logic     out_load;
  logic     skid_load;

  assign request_space = !skid_valid;
  assign out_load = (!wk_req_valid || wk_req_ready) && (skid_valid || request_push);
  assign skid_load = wk_req_valid && !wk_req_ready && request_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wk_req_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (!wk_req_valid || wk_req_ready) begin
        wk_req_valid <= skid_valid || request_push;
        skid_valid <= 1'b0;
      end else if (request_push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic out_clk;
  logic skid_clk;

  dtlb_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  dtlb_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_request <= skid_valid ? skid_request : request_new;
  end

  always_ff @(posedge skid_clk) begin
    skid_request <= request_new;
  end

  assign wk_req_addr = out_request.addr;
  assign wk_req_id = out_request.id;
  assign wk_req_ns = out_request.ns;

  // ACTIVITY
  assign walker_idle = !exe_valid && !wc_busy;

endmodule
