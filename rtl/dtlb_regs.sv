// Register file in the core domain: controls, translation regime, error log and diagnostic read-out.
module dtlb_regs
  import dtlb_pkg::*;
#(
  parameter int UTLB_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ACCESS FROM THE REGISTER PORT, CORE SIDE
  input  logic        access_valid,       // one cycle per access
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,       // valid in the cycle of access_valid

  // CONTROLS
  output logic [4:0]  utlb_entries_minus_one,
  output logic        wc_miss_force,
  output logic        tlbi_all,
  output logic        stage2_enable,
  output logic [35:0] ttbr0_base,
  output logic [35:0] ttbr1_base,
  output logic        epd0,
  output logic        epd1,
  output logic [63:0] mair,
  output logic [35:0] vttbr_base,

  // ERROR LOG
  output logic        utlb_parity_disable,
  output logic        utlb_multiple_disable,
  output logic        utlb_parity_force,
  input  logic        utlb_parity_force_used,
  input  error_t      utlb_error,
  output logic        mtlb_parity_disable,
  output logic        mtlb_multiple_disable,
  output logic        mtlb_parity_force,
  input  logic        mtlb_parity_force_used,
  input  error_t      mtlb_error,
  output logic        wc_parity_disable,
  output logic        wc_multiple_disable,
  output logic        wc_parity_force,
  input  logic        wc_parity_force_used,
  input  error_t      wc_error,

  // DIAGNOSTIC READ
  output logic [7:0]  diag_utlb_index,
  input  entry_t      diag_utlb_entry,
  output logic        diag_mtlb_req,
  output logic [7:0]  diag_mtlb_set,
  output logic [1:0]  diag_mtlb_way,
  input  logic        diag_mtlb_done,
  input  entry_t      diag_mtlb_entry,
  output logic        diag_wc_req,
  output logic [6:0]  diag_wc_set,
  output logic        diag_wc_way,
  input  logic        diag_wc_done,
  input  logic [63:0] diag_wc_tag,
  input  logic [63:0] diag_wc_data,
  output logic [2:0]  diag_maf_index,
  input  logic        diag_maf_busy,
  input  logic [2:0]  diag_maf_state,
  input  logic [35:0] diag_maf_vpn
);

  // REGISTER PAIRS, WORD ADDRESS DIVIDED BY TWO
  localparam logic [6:0] PAIR_ID = 7'h00;
  localparam logic [6:0] PAIR_MEMCTL = 7'h01;
  localparam logic [6:0] PAIR_HCR = 7'h02;
  localparam logic [6:0] PAIR_ERRMEM = 7'h03;
  localparam logic [6:0] PAIR_ERRINFO = 7'h04;
  localparam logic [6:0] PAIR_TTBR0 = 7'h05;
  localparam logic [6:0] PAIR_TTBR1 = 7'h06;
  localparam logic [6:0] PAIR_TCR = 7'h07;
  localparam logic [6:0] PAIR_MAIR = 7'h08;
  localparam logic [6:0] PAIR_VTTBR = 7'h09;
  localparam logic [6:0] PAIR_VTCR = 7'h0A;
  localparam logic [6:0] PAIR_DIAGCTL = 7'h0C;
  localparam logic [6:0] PAIR_XLATVTAG0 = 7'h0D;
  localparam logic [6:0] PAIR_XLATDATA0 = 7'h0E;
  localparam logic [6:0] PAIR_XLATDATA1 = 7'h0F;
  localparam logic [6:0] PAIR_XLATWIDE = 7'h10;

  // TRANSLATION REGIME REGISTERS, IN ADDRESS ORDER FROM TTBR0
  localparam int REGIME_TTBR0 = 0;
  localparam int REGIME_TTBR1 = 1;
  localparam int REGIME_TCR = 2;
  localparam int REGIME_MAIR = 3;
  localparam int REGIME_VTTBR = 4;
  localparam int REGIME_VTCR = 5;
  localparam int REGIME_REGISTERS = 6;

  // ERRMEM BITS
  localparam int MTLBPERR = 12;
  localparam int MTLBPERRDIS = 13;
  localparam int MTLBPERRNOSW = 14;
  localparam int MTLBPERRFORCE = 15;
  localparam int UTLBPERR = 16;
  localparam int UTLBPERRDIS = 17;
  localparam int UTLBPERRNOSW = 18;
  localparam int UTLBPERRFORCE = 19;
  localparam int WCUPERR = 29;
  localparam int WCUPERRDIS = 30;
  localparam int WCUPERRNOSW = 31;
  localparam int WCUPERRFORCE = 32;
  localparam int UTLBMULT = 36;
  localparam int UTLBMULTDIS = 40;
  localparam int MTLBMULT = 41;
  localparam int MTLBMULTDIS = 42;
  localparam int WCUMULT = 43;
  localparam int WCUMULTDIS = 44;

  localparam logic [63:0] ERRMEM_STATUS = (64'd1 << MTLBPERR) | (64'd1 << UTLBPERR) | (64'd1 << WCUPERR)
                                        | (64'd1 << UTLBMULT) | (64'd1 << MTLBMULT) | (64'd1 << WCUMULT);
  localparam logic [63:0] ERRMEM_CONTROL = (64'd1 << MTLBPERRDIS) | (64'd1 << MTLBPERRNOSW) | (64'd1 << MTLBPERRFORCE)
                                         | (64'd1 << UTLBPERRDIS) | (64'd1 << UTLBPERRNOSW) | (64'd1 << UTLBPERRFORCE)
                                         | (64'd1 << WCUPERRDIS) | (64'd1 << WCUPERRNOSW) | (64'd1 << WCUPERRFORCE)
                                         | (64'd1 << UTLBMULTDIS) | (64'd1 << MTLBMULTDIS) | (64'd1 << WCUMULTDIS);

  // DIAGNOSTIC STRUCTURES
  localparam logic [1:0] DIAG_UTLB = 2'd0;
  localparam logic [1:0] DIAG_MTLB = 2'd1;
  localparam logic [1:0] DIAG_WC = 2'd2;
  localparam logic [1:0] DIAG_MAF = 2'd3;

  // ACCESS DECODE
  logic [6:0]  pair;
  logic        write_low;
  logic        write_high;
  logic        pair_writable;
  logic        staged;
  logic [31:0] staged_low;          // low half to commit, or zero when nothing is staged

  // LOW-HALF STAGING
  logic        stage_valid;
  logic [6:0]  stage_pair;
  logic [31:0] stage_data;
  logic        stage_clk;
  logic        stage_enable;

  // CONTROL REGISTERS
  logic [4:0]  memctl_entries;
  logic        memctl_wc_miss_force;
  logic        memctl_tlbi_all;
  logic        hcr_vm;
  logic [63:0] errmem;
  logic [63:0] errmem_next;
  logic [63:0] errmem_written;
  logic [63:0] errmem_cleared;
  logic [63:0] errmem_set;
  logic [63:0] errmem_force_used;
  logic [63:0] regime [REGIME_REGISTERS];

  // ERROR LOG
  logic        log_utlb;
  logic        log_mtlb;
  logic        log_wc;
  logic [1:0]  errinfo_structure;
  logic        errinfo_multiple;
  logic [7:0]  errinfo_index;
  logic [3:0]  errinfo_ways;

  // DIAGNOSTIC READ
  logic [1:0]  diag_structure;
  logic [1:0]  diag_way;
  logic [7:0]  diag_index;
  logic        diag_start;
  logic        diag_pending;        // a started read not yet issued
  logic        diag_wait_mtlb;
  logic        diag_wait_wc;
  logic        diag_busy_after;
  logic        diag_issue;
  logic        diag_capture;
  logic [127:0] diag_capture_word;
  logic        diag_done;
  logic        diag_raw;            // walk cache or MAF: words shown as captured
  logic [127:0] diag_word;
  logic        diag_clk;
  logic        diag_enable;
  entry_t      diag_entry;
  logic [1:0]  diag_level;

  // READ VIEWS
  logic [63:0] memctl_view;
  logic [63:0] hcr_view;
  logic [63:0] errinfo_view;
  logic [63:0] diagctl_view;
  logic [63:0] xlatvtag0_view;
  logic [63:0] xlatdata0_view;
  logic [63:0] xlatdata1_view;
  logic [63:0] xlatwide_view;
  logic [63:0] pair_view;

  // ACCESS DECODE
  assign pair = access_addr[7:1];
  assign write_low = access_valid && access_write && !access_addr[0];
  assign write_high = access_valid && access_write && access_addr[0];

  always_comb begin
    pair_writable = 1'b0;
    if ((pair >= PAIR_MEMCTL) && (pair <= PAIR_ERRMEM)) begin
      pair_writable = 1'b1;
    end
    if ((pair >= PAIR_TTBR0) && (pair <= PAIR_VTCR)) begin
      pair_writable = 1'b1;
    end
    if (pair == PAIR_DIAGCTL) begin
      pair_writable = 1'b1;
    end
  end

  // A high-half write commits the low half staged for the same pair. Without one, the low half
  // keeps its value and clears no status bit.
  assign staged = stage_valid && (stage_pair == pair);
  assign staged_low = staged ? stage_data : 32'd0;

  // LOW-HALF STAGING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_pair <= '0;
    end else if (write_low && pair_writable) begin
      stage_valid <= 1'b1;
      stage_pair <= pair;
    end else if (write_high && staged) begin
      stage_valid <= 1'b0;
    end
  end

  assign stage_enable = write_low && pair_writable;

  dtlb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (stage_enable) begin
      stage_data <= access_wdata;
    end
  end

  // MEMCTL AND HCR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memctl_entries <= 5'(UTLB_ENTRIES - 1);
      memctl_wc_miss_force <= 1'b0;
      memctl_tlbi_all <= 1'b0;
      hcr_vm <= 1'b0;
    end else begin
      if (write_high && (pair == PAIR_MEMCTL)) begin
        if (staged) begin
          memctl_entries <= stage_data[6:2];
        end
        memctl_wc_miss_force <= access_wdata[41 - 32];
        memctl_tlbi_all <= access_wdata[46 - 32];
      end
      if (write_high && (pair == PAIR_HCR) && staged) begin
        hcr_vm <= stage_data[0];
      end
    end
  end

  // TRANSLATION REGIME
  for (genvar i = 0; i < REGIME_REGISTERS; i++) begin : g_regime
    logic        commit;
    logic        enable;
    logic        gated_clk;
    logic [63:0] value;

    assign commit = write_high && (pair == PAIR_TTBR0 + 7'(i));
    assign enable = commit || !rst_n;

    dtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else if (commit) begin
        value[63:32] <= access_wdata;
        if (staged) begin
          value[31:0] <= stage_data;
        end
      end
    end

    assign regime[i] = value;
  end

  // ERRMEM
  always_comb begin
    log_utlb = 1'b0;
    log_mtlb = 1'b0;
    log_wc = 1'b0;
    if (utlb_error.valid) begin
      log_utlb = utlb_error.multiple ? !errmem[UTLBMULTDIS] : !(errmem[UTLBPERRDIS] || errmem[UTLBPERRNOSW]);
    end
    if (mtlb_error.valid) begin
      log_mtlb = mtlb_error.multiple ? !errmem[MTLBMULTDIS] : !(errmem[MTLBPERRDIS] || errmem[MTLBPERRNOSW]);
    end
    if (wc_error.valid) begin
      log_wc = wc_error.multiple ? !errmem[WCUMULTDIS] : !(errmem[WCUPERRDIS] || errmem[WCUPERRNOSW]);
    end
  end

  always_comb begin
    errmem_set = '0;
    errmem_set[UTLBMULT] = log_utlb && utlb_error.multiple;
    errmem_set[UTLBPERR] = log_utlb && !utlb_error.multiple;
    errmem_set[MTLBMULT] = log_mtlb && mtlb_error.multiple;
    errmem_set[MTLBPERR] = log_mtlb && !mtlb_error.multiple;
    errmem_set[WCUMULT] = log_wc && wc_error.multiple;
    errmem_set[WCUPERR] = log_wc && !wc_error.multiple;

    errmem_force_used = '0;
    errmem_force_used[UTLBPERRFORCE] = utlb_parity_force_used;
    errmem_force_used[MTLBPERRFORCE] = mtlb_parity_force_used;
    errmem_force_used[WCUPERRFORCE] = wc_parity_force_used;
  end

  // Hardware wins in the cycle of a write: a new error sets its status bit, and a force bit that
  // was used clears even if the same write sets it.
  always_comb begin
    errmem_written = errmem;
    errmem_cleared = '0;
    if (write_high && (pair == PAIR_ERRMEM)) begin
      errmem_written[63:32] = access_wdata;
      if (staged) begin
        errmem_written[31:0] = stage_data;
      end
      errmem_cleared = {access_wdata, staged_low} & ERRMEM_STATUS;
    end
    errmem_next = (errmem_written & ERRMEM_CONTROL & ~errmem_force_used)
                | (errmem & ERRMEM_STATUS & ~errmem_cleared)
                | errmem_set;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errmem <= '0;
    end else begin
      errmem <= errmem_next;
    end
  end

  // ERRINFO, LAST LOGGED ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errinfo_structure <= '0;
      errinfo_multiple <= 1'b0;
      errinfo_index <= '0;
      errinfo_ways <= '0;
    end else if (log_utlb) begin
      errinfo_structure <= DIAG_UTLB;
      errinfo_multiple <= utlb_error.multiple;
      errinfo_index <= utlb_error.index;
      errinfo_ways <= utlb_error.ways;
    end else if (log_mtlb) begin
      errinfo_structure <= DIAG_MTLB;
      errinfo_multiple <= mtlb_error.multiple;
      errinfo_index <= mtlb_error.index;
      errinfo_ways <= mtlb_error.ways;
    end else if (log_wc) begin
      errinfo_structure <= DIAG_WC;
      errinfo_multiple <= wc_error.multiple;
      errinfo_index <= wc_error.index;
      errinfo_ways <= wc_error.ways;
    end
  end

  // DIAGCTL
  assign diag_start = write_high && (pair == PAIR_DIAGCTL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_structure <= '0;
      diag_way <= '0;
      diag_index <= '0;
    end else if (diag_start && staged) begin
      diag_structure <= stage_data[1:0];
      diag_way <= stage_data[3:2];
      diag_index <= stage_data[15:8];
    end
  end

  assign diag_utlb_index = diag_index;
  assign diag_mtlb_set = diag_index;
  assign diag_mtlb_way = diag_way;
  assign diag_wc_set = diag_index[6:0];
  assign diag_wc_way = diag_way[0];
  assign diag_maf_index = diag_index[2:0];

  // DIAGNOSTIC SEQUENCE
  // A main-TLB or walk-cache read still out when DIAGCTL is written again is allowed to finish,
  // its data is dropped, and then the new read is issued.
  assign diag_busy_after = (diag_wait_mtlb && !diag_mtlb_done) || (diag_wait_wc && !diag_wc_done);
  assign diag_issue = diag_pending && !diag_start && !diag_busy_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_pending <= 1'b0;
      diag_wait_mtlb <= 1'b0;
      diag_wait_wc <= 1'b0;
      diag_mtlb_req <= 1'b0;
      diag_wc_req <= 1'b0;
    end else begin
      diag_mtlb_req <= diag_issue && (diag_structure == DIAG_MTLB);
      diag_wc_req <= diag_issue && (diag_structure == DIAG_WC);

      if (diag_start) begin
        diag_pending <= 1'b1;
      end else if (diag_issue) begin
        diag_pending <= 1'b0;
      end

      if (diag_issue && (diag_structure == DIAG_MTLB)) begin
        diag_wait_mtlb <= 1'b1;
      end else if (diag_mtlb_done) begin
        diag_wait_mtlb <= 1'b0;
      end

      if (diag_issue && (diag_structure == DIAG_WC)) begin
        diag_wait_wc <= 1'b1;
      end else if (diag_wc_done) begin
        diag_wait_wc <= 1'b0;
      end
    end
  end

  always_comb begin
    diag_capture = 1'b0;
    diag_capture_word = '0;
    if (diag_issue && (diag_structure == DIAG_UTLB)) begin
      diag_capture = 1'b1;
      diag_capture_word = entry_word(diag_utlb_entry);
    end
    if (diag_issue && (diag_structure == DIAG_MAF)) begin
      diag_capture = 1'b1;
      diag_capture_word = {64'd0, 12'd0, diag_maf_state, 1'b0, diag_maf_vpn, 11'd0, diag_maf_busy};
    end
    if (diag_wait_mtlb && diag_mtlb_done && !diag_pending && !diag_start) begin
      diag_capture = 1'b1;
      diag_capture_word = entry_word(diag_mtlb_entry);
    end
    if (diag_wait_wc && diag_wc_done && !diag_pending && !diag_start) begin
      diag_capture = 1'b1;
      diag_capture_word = {diag_wc_data, diag_wc_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_done <= 1'b0;
    end else if (diag_start) begin
      diag_done <= 1'b0;
    end else if (diag_capture) begin
      diag_done <= 1'b1;
    end
  end

  // DIAGNOSTIC DATA
  // Reset marks the word raw, so every XLAT register reads zero until the first read-out.
  assign diag_enable = diag_capture || !rst_n;

  dtlb_clock_gate u_diag_gate (
    .clk         (clk),
    .enable      (diag_enable),
    .test_enable (scan_en),
    .gated_clk   (diag_clk)
  );

  always_ff @(posedge diag_clk) begin
    if (!rst_n) begin
      diag_raw <= 1'b1;
      diag_word <= '0;
    end else if (diag_capture) begin
      diag_raw <= diag_structure[1];
      diag_word <= diag_capture_word;
    end
  end

  // XLAT VIEWS
  assign diag_entry = word_entry(diag_word);

  always_comb begin
    case (diag_entry.size)
      SIZE_4K: diag_level = 2'd3;
      SIZE_2M: diag_level = 2'd2;
      SIZE_1G: diag_level = 2'd1;
      default: diag_level = 2'd0;
    endcase
  end

  always_comb begin
    xlatvtag0_view = '0;
    xlatdata0_view = '0;
    xlatdata1_view = '0;
    xlatwide_view = '0;
    if (diag_raw) begin
      xlatvtag0_view = diag_word[63:0];
      xlatdata0_view = diag_word[127:64];
    end else begin
      xlatvtag0_view[0] = diag_entry.valid;
      xlatvtag0_view[47:12] = diag_entry.vpn;
      xlatvtag0_view[49] = diag_entry.ns;
      xlatvtag0_view[51] = !diag_entry.global_page;
      xlatvtag0_view[63:62] = diag_level;
      xlatdata0_view[7:6] = diag_entry.ap;
      xlatdata0_view[9:8] = diag_entry.sh;
      xlatdata0_view[47:12] = diag_entry.ppn;
      xlatdata0_view[49] = diag_entry.ns;
      xlatdata0_view[51] = !diag_entry.global_page;
      xlatdata0_view[63:62] = diag_entry.parity;
      xlatdata1_view[1] = diag_entry.s2;
      xlatdata1_view[7:6] = diag_entry.s2ap;
      xlatwide_view[15:0] = diag_entry.asid;
      xlatwide_view[31:16] = diag_entry.vmid;
      xlatwide_view[39:32] = diag_entry.attr;
    end
  end

  // OTHER VIEWS
  always_comb begin
    memctl_view = '0;
    memctl_view[6:2] = memctl_entries;
    memctl_view[41] = memctl_wc_miss_force;
    memctl_view[46] = memctl_tlbi_all;

    hcr_view = '0;
    hcr_view[0] = hcr_vm;

    errinfo_view = '0;
    errinfo_view[1:0] = errinfo_structure;
    errinfo_view[2] = errinfo_multiple;
    errinfo_view[15:8] = errinfo_index;
    errinfo_view[19:16] = errinfo_ways;
    errinfo_view[31] = |(errmem & ERRMEM_STATUS);

    diagctl_view = '0;
    diagctl_view[1:0] = diag_structure;
    diagctl_view[3:2] = diag_way;
    diagctl_view[15:8] = diag_index;
    diagctl_view[63] = diag_done;
  end

  // READ
  always_comb begin
    case (pair)
      PAIR_ID: pair_view = {32'd0, 16'h0100, 4'(REPLAY_ENTRIES), 4'(MAF_ENTRIES), 8'(UTLB_ENTRIES)};
      PAIR_MEMCTL: pair_view = memctl_view;
      PAIR_HCR: pair_view = hcr_view;
      PAIR_ERRMEM: pair_view = errmem;
      PAIR_ERRINFO: pair_view = errinfo_view;
      PAIR_TTBR0: pair_view = regime[REGIME_TTBR0];
      PAIR_TTBR1: pair_view = regime[REGIME_TTBR1];
      PAIR_TCR: pair_view = regime[REGIME_TCR];
      PAIR_MAIR: pair_view = regime[REGIME_MAIR];
      PAIR_VTTBR: pair_view = regime[REGIME_VTTBR];
      PAIR_VTCR: pair_view = regime[REGIME_VTCR];
      PAIR_DIAGCTL: pair_view = diagctl_view;
      PAIR_XLATVTAG0: pair_view = xlatvtag0_view;
      PAIR_XLATDATA0: pair_view = xlatdata0_view;
      PAIR_XLATDATA1: pair_view = xlatdata1_view;
      PAIR_XLATWIDE: pair_view = xlatwide_view;
      default: pair_view = '0;
    endcase
  end

  // The ID register is one word, so its high half reads zero.
  assign access_rdata = access_addr[0] ? pair_view[63:32] : pair_view[31:0];

  // OUTPUTS
  assign utlb_entries_minus_one = memctl_entries;
  assign wc_miss_force = memctl_wc_miss_force;
  assign tlbi_all = memctl_tlbi_all;
  assign stage2_enable = hcr_vm;
  assign ttbr0_base = regime[REGIME_TTBR0][47:12];
  assign ttbr1_base = regime[REGIME_TTBR1][47:12];
  assign epd0 = regime[REGIME_TCR][7];
  assign epd1 = regime[REGIME_TCR][23];
  assign mair = regime[REGIME_MAIR];
  assign vttbr_base = regime[REGIME_VTTBR][47:12];

  assign utlb_parity_disable = errmem[UTLBPERRDIS];
  assign utlb_multiple_disable = errmem[UTLBMULTDIS];
  assign utlb_parity_force = errmem[UTLBPERRFORCE];
  assign mtlb_parity_disable = errmem[MTLBPERRDIS];
  assign mtlb_multiple_disable = errmem[MTLBMULTDIS];
  assign mtlb_parity_force = errmem[MTLBPERRFORCE];
  assign wc_parity_disable = errmem[WCUPERRDIS];
  assign wc_multiple_disable = errmem[WCUMULTDIS];
  assign wc_parity_force = errmem[WCUPERRFORCE];

endmodule
