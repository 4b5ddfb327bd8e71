// Maintenance sequencer: invalidation sweeps and the initialization after reset.
module dtlb_maint
  import dtlb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PINS
  input  logic        mt_valid,
  output logic        mt_ready,
  input  logic [3:0]  mt_op,
  input  logic [63:0] mt_operand,
  input  logic [15:0] mt_vmid,
  input  logic        mt_ns,
  output logic        mt_done,

  input  logic        tlbi_all,           // MEMCTL.tlbiall
  output logic        init_busy,          // from reset until the initialization sweep ends

  // MICRO-TLB
  output logic        utlb_inval_valid,
  output inval_t      utlb_inval,

  // MAIN TLB
  output logic        mtlb_hold,
  input  logic        mtlb_idle,
  output logic        mtlb_sweep_start,
  output logic        mtlb_sweep_init,
  output inval_t      mtlb_sweep_inval,
  input  logic        mtlb_sweep_done,

  // WALKER AND WALK CACHE
  output logic        maf_mark_no_fill,   // every live entry becomes no-fill
  output logic        maf_no_fill_window, // entries allocated now are no-fill
  output logic        walker_hold,        // no walker step, no walk-cache access
  input  logic        walker_idle,        // no walk-cache access in flight
  output logic        wc_sweep_start,
  output logic        wc_sweep_init,
  output inval_t      wc_sweep_inval,
  input  logic        wc_sweep_done
);

  // SEQUENCER STATES
  typedef enum logic [2:0] {
    STATE_INIT_START,
    STATE_INIT_WAIT,
    STATE_IDLE,
    STATE_DRAIN,
    STATE_SWEEP,
    STATE_FINISH,
    STATE_DONE
  } state_t;

  state_t     state;
  logic       accept;
  logic       mtlb_ended;
  logic       wc_ended;
  logic       sweeps_ended;
  logic       sweep_init;
  logic [3:0] folded_op;
  inval_t     inval;

  // OPERATION FOLDING
  // Range codes fall back to the whole VMID, and reserved codes to invalidate all.
  always_comb begin
    case (mt_op)
      OP_VMID, OP_RVA, OP_RVAA: folded_op = OP_VMID;
      OP_ASID: folded_op = OP_ASID;
      OP_VA: folded_op = OP_VA;
      OP_VAA: folded_op = OP_VAA;
      default: folded_op = OP_ALL;
    endcase
    if (tlbi_all) begin
      folded_op = OP_ALL;
    end
  end

  // OPERATION CAPTURE
  assign accept = mt_valid & mt_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      inval.op <= folded_op;
      inval.asid <= mt_operand[63:48];
      inval.vpn <= mt_operand[35:0];
      inval.vmid <= mt_vmid;
      inval.ns <= mt_ns;
    end
  end

  assign utlb_inval = inval;
  assign mtlb_sweep_inval = inval;
  assign wc_sweep_inval = inval;
  assign mtlb_sweep_init = sweep_init;
  assign wc_sweep_init = sweep_init;

  // SEQUENCER
  // The two sweeps end at different times, so each done pulse is kept until both have come.
  assign sweeps_ended = (mtlb_ended | mtlb_sweep_done) & (wc_ended | wc_sweep_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_INIT_START;
      init_busy <= 1'b1;
      sweep_init <= 1'b1;
      mt_ready <= 1'b0;
      mt_done <= 1'b0;
      utlb_inval_valid <= 1'b0;
      mtlb_hold <= 1'b1;
      walker_hold <= 1'b1;
      mtlb_sweep_start <= 1'b0;
      wc_sweep_start <= 1'b0;
      maf_mark_no_fill <= 1'b0;
      maf_no_fill_window <= 1'b0;
      mtlb_ended <= 1'b0;
      wc_ended <= 1'b0;
    end else begin
      mt_done <= 1'b0;
      utlb_inval_valid <= 1'b0;
      mtlb_sweep_start <= 1'b0;
      wc_sweep_start <= 1'b0;
      maf_mark_no_fill <= 1'b0;
      if (mtlb_sweep_done) begin
        mtlb_ended <= 1'b1;
      end
      if (wc_sweep_done) begin
        wc_ended <= 1'b1;
      end

      case (state)
        STATE_INIT_START: begin
          mtlb_sweep_start <= 1'b1;
          wc_sweep_start <= 1'b1;
          state <= STATE_INIT_WAIT;
        end

        STATE_INIT_WAIT: begin
          if (sweeps_ended) begin
            init_busy <= 1'b0;
            sweep_init <= 1'b0;
            mt_ready <= 1'b1;
            mtlb_hold <= 1'b0;
            walker_hold <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        // mark walks no-fill, first micro-TLB pass, stop issue
        STATE_IDLE: begin
          if (accept) begin
            mt_ready <= 1'b0;
            maf_mark_no_fill <= 1'b1;
            maf_no_fill_window <= 1'b1;
            utlb_inval_valid <= 1'b1;
            mtlb_hold <= 1'b1;
            walker_hold <= 1'b1;
            state <= STATE_DRAIN;
          end
        end

        STATE_DRAIN: begin
          if (mtlb_idle && walker_idle) begin
            mtlb_sweep_start <= 1'b1;
            wc_sweep_start <= 1'b1;
            mtlb_ended <= 1'b0;
            wc_ended <= 1'b0;
            state <= STATE_SWEEP;
          end
        end

        // second micro-TLB pass, resume issue
        STATE_SWEEP: begin
          if (sweeps_ended) begin
            utlb_inval_valid <= 1'b1;
            maf_no_fill_window <= 1'b0;
            mtlb_hold <= 1'b0;
            walker_hold <= 1'b0;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          mt_done <= 1'b1;
          state <= STATE_DONE;
        end

        // done pulse out, ready again
        default: begin
          mt_ready <= 1'b1;
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
