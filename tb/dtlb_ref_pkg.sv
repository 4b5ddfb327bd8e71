// Reference model of the translation, with the page tables that the testbench builds.
package dtlb_ref_pkg;

  // FAULT STATUS CODES
  localparam bit [5:0] FSC_TRANSLATION = 6'b000100;
  localparam bit [5:0] FSC_ACCESS_FLAG = 6'b001000;
  localparam bit [5:0] FSC_PERMISSION  = 6'b001100;
  localparam bit [5:0] FSC_ABORT       = 6'b010100;

  // REGISTER COPIES
  typedef struct packed {
    bit [63:0] ttbr0;
    bit [63:0] ttbr1;
    bit [63:0] tcr;
    bit [63:0] mair;
    bit [63:0] vttbr;
    bit        vm;
  } regs_t;

  // ONE TRANSLATION
  typedef struct packed {
    bit        fault;
    bit [6:0]  code;
    bit [47:0] pa;
    bit [9:0]  attr;
    bit [1:0]  size;       // entry size: 0 4 KB, 1 2 MB, 2 1 GB
    bit        is_global;
    bit [1:0]  ap;         // stage 1 {AP[2], AP[1]}
    bit [1:0]  s2ap;
    bit        s2;
    bit [35:0] ppn;        // masked to the entry size
    bit [7:0]  reads;      // descriptor reads of the walk without any cached level
    bit        cacheable;  // the walk ended in a translation that may be held by the TLBs
  } xlat_t;

  // STAGE 2 OF ONE ADDRESS
  typedef struct packed {
    bit        fault;
    bit [6:0]  code;
    bit [47:0] pa;
    bit [1:0]  size;
    bit [1:0]  s2ap;
    bit [7:0]  reads;
  } stage2_t;

  // LOOKUP REQUEST
  typedef struct packed {
    bit [47:0] va;
    bit [15:0] asid;
    bit [15:0] vmid;
    bit        ns;
    bit [1:0]  kind;       // [0] write, [1] privileged
  } lookup_t;

  // MAINTENANCE OPERATION
  typedef struct packed {
    bit [3:0]  op;
    bit [63:0] operand;
    bit [15:0] vmid;
    bit        ns;
    bit        all;        // MEMCTL.tlbiall was set
    longint    done;       // cycle of mt_done
  } maint_t;

  // DESCRIPTOR MEMORY
  class page_memory;
    bit [63:0] words [bit [44:0]];
    bit        aborts [bit [44:0]];

    function bit [63:0] read(bit [47:0] addr);
      if (words.exists(addr[47:3])) begin
        return words[addr[47:3]];
      end
      return 64'h0;
    endfunction

    function void write(bit [47:0] addr, bit [63:0] data);
      words[addr[47:3]] = data;
    endfunction

    function bit is_abort(bit [47:0] addr);
      return aborts.exists(addr[47:3]);
    endfunction

    function void set_abort(bit [47:0] addr);
      aborts[addr[47:3]] = 1'b1;
    endfunction

    function page_memory copy();
      page_memory twin;
      twin = new();
      twin.words = words;
      twin.aborts = aborts;
      return twin;
    endfunction
  endclass

  // DESCRIPTORS
  function automatic bit [63:0] table_desc(bit [47:0] next);
    bit [63:0] desc;
    desc = 64'h0;
    desc[47:12] = next[47:12];
    desc[1:0] = 2'b11;
    return desc;
  endfunction

  function automatic bit [63:0] leaf_desc(bit [47:0] oa, int level, bit [2:0] attr_index,
                                          bit [1:0] sh, bit [1:0] ap, bit ng, bit af);
    bit [63:0] desc;
    desc = 64'h0;
    desc[47:12] = oa[47:12];
    desc[11] = ng;
    desc[10] = af;
    desc[9:8] = sh;
    desc[7:6] = ap;
    desc[4:2] = attr_index;
    desc[1:0] = (level == 3) ? 2'b11 : 2'b01;
    return desc;
  endfunction

  function automatic bit [47:0] size_mask(bit [1:0] size);
    case (size)
      2'd1:    return 48'h0000_001f_ffff;
      2'd2:    return 48'h0000_3fff_ffff;
      default: return 48'h0000_0000_0fff;
    endcase
  endfunction

  function automatic bit [35:0] page_mask(bit [1:0] size);
    bit [47:0] mask;
    mask = ~size_mask(size);
    return mask[47:12];
  endfunction

  function automatic bit [8:0] table_index(bit [47:0] addr, int level);
    bit [47:0] shifted;
    shifted = addr >> (39 - 9 * level);
    return shifted[8:0];
  endfunction

  function automatic bit [6:0] fault_code(bit stage2, bit [5:0] status, int level);
    bit [5:0] code;
    code = status;
    code[1:0] = level[1:0];
    return {stage2, code};
  endfunction

  // STAGE 2 WALK
  function automatic stage2_t walk_stage2(page_memory mem, regs_t regs, bit [47:0] ipa);
    stage2_t result;
    bit [47:0] base;
    bit [47:0] addr;
    bit [63:0] desc;
    result = '0;
    base = {regs.vttbr[47:12], 12'h0};
    for (int level = 0; level < 4; level++) begin
      addr = base + {36'h0, table_index(ipa, level), 3'b000};
      result.reads++;
      if (mem.is_abort(addr)) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b1, FSC_ABORT, level);
        return result;
      end
      desc = mem.read(addr);
      if (!desc[0]) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b1, FSC_TRANSLATION, level);
        return result;
      end
      if (level < 3 && desc[1]) begin
        base = {desc[47:12], 12'h0};
        continue;
      end
      if (level == 0 || (level == 3 && !desc[1])) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b1, FSC_TRANSLATION, level);
        return result;
      end
      if (!desc[10]) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b1, FSC_ACCESS_FLAG, level);
        return result;
      end
      result.size = (level == 1) ? 2'd2 : (level == 2) ? 2'd1 : 2'd0;
      result.pa = ({desc[47:12], 12'h0} & ~size_mask(result.size)) | (ipa & size_mask(result.size));
      result.s2ap = desc[7:6];
      return result;
    end
    return result;
  endfunction

  // STAGE 1 WALK, NESTED WHEN HCR.VM IS SET
  function automatic xlat_t walk(page_memory mem, regs_t regs, bit [47:0] va);
    xlat_t result;
    stage2_t nested;
    bit [47:0] base;
    bit [47:0] addr;
    bit [63:0] desc;
    bit [1:0] s1_size;
    bit [47:0] oa;
    bit [2:0] attr_index;
    result = '0;
    result.s2ap = 2'b11;
    result.s2 = regs.vm;
    if ((va[47] && regs.tcr[23]) || (!va[47] && regs.tcr[7])) begin
      result.fault = 1'b1;
      result.code = fault_code(1'b0, FSC_TRANSLATION, 0);
      return result;
    end
    base = va[47] ? {regs.ttbr1[47:12], 12'h0} : {regs.ttbr0[47:12], 12'h0};
    for (int level = 0; level < 4; level++) begin
      addr = base + {36'h0, table_index(va, level), 3'b000};
      if (regs.vm) begin
        nested = walk_stage2(mem, regs, addr);
        result.reads += nested.reads;
        if (nested.fault) begin
          result.fault = 1'b1;
          result.code = nested.code;
          return result;
        end
        addr = nested.pa;
      end
      result.reads++;
      if (mem.is_abort(addr)) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b0, FSC_ABORT, level);
        return result;
      end
      desc = mem.read(addr);
      if (!desc[0]) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b0, FSC_TRANSLATION, level);
        return result;
      end
      if (level < 3 && desc[1]) begin
        base = {desc[47:12], 12'h0};
        continue;
      end
      if (level == 0 || (level == 3 && !desc[1])) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b0, FSC_TRANSLATION, level);
        return result;
      end
      if (!desc[10]) begin
        result.fault = 1'b1;
        result.code = fault_code(1'b0, FSC_ACCESS_FLAG, level);
        return result;
      end

      // leaf
      s1_size = (level == 1) ? 2'd2 : (level == 2) ? 2'd1 : 2'd0;
      oa = ({desc[47:12], 12'h0} & ~size_mask(s1_size)) | (va & size_mask(s1_size));
      attr_index = desc[4:2];
      result.attr = {desc[9:8], regs.mair[8 * attr_index +: 8]};
      result.ap = desc[7:6];
      result.is_global = !desc[11];
      result.size = s1_size;
      result.pa = oa;
      if (regs.vm) begin
        nested = walk_stage2(mem, regs, oa);
        result.reads += nested.reads;
        if (nested.fault) begin
          result.fault = 1'b1;
          result.code = nested.code;
          result.attr = '0;
          result.pa = '0;
          return result;
        end
        result.pa = nested.pa;
        result.s2ap = nested.s2ap;
        if (nested.size < s1_size) begin
          result.size = nested.size;
        end
      end
      result.ppn = result.pa[47:12] & page_mask(result.size);
      result.cacheable = 1'b1;
      return result;
    end
    return result;
  endfunction

  // PERMISSION CHECK OF AN ENTRY
  function automatic xlat_t check_access(xlat_t entry, bit [1:0] kind);
    xlat_t result;
    int level;
    result = entry;
    if (entry.fault) begin
      return result;
    end
    level = 3 - int'(entry.size);
    if ((!kind[1] && !entry.ap[0]) || (kind[0] && entry.ap[1])) begin
      result.fault = 1'b1;
      result.code = fault_code(1'b0, FSC_PERMISSION, level);
    end else if ((kind[0] && !entry.s2ap[1]) || (!kind[0] && !entry.s2ap[0])) begin
      result.fault = 1'b1;
      result.code = fault_code(1'b1, FSC_PERMISSION, level);
    end
    if (result.fault) begin
      result.pa = '0;
      result.attr = '0;
    end
    return result;
  endfunction

  function automatic xlat_t translate(page_memory mem, regs_t regs, lookup_t request);
    return check_access(walk(mem, regs, request.va), request.kind);
  endfunction

  // MAINTENANCE MATCH OF AN ENTRY
  function automatic bit maint_matches(maint_t op, lookup_t request, xlat_t entry);
    bit [35:0] vpn_mask;
    bit context_match;
    bit asid_match;
    bit page_match;
    if (op.all) begin
      return 1'b1;
    end
    context_match = (request.vmid == op.vmid) && (request.ns == op.ns);
    asid_match = entry.is_global || (request.asid == op.operand[63:48]);
    vpn_mask = page_mask(entry.size);
    page_match = ((request.va[47:12] ^ op.operand[35:0]) & vpn_mask) == 36'h0;
    case (op.op)
      4'd1, 4'd8, 4'd9: return context_match;
      4'd2:             return context_match && !entry.is_global && (request.asid == op.operand[63:48]);
      4'd3:             return context_match && asid_match && page_match;
      4'd4:             return context_match && page_match;
      default:          return 1'b1;
    endcase
  endfunction

  // ENTRY PARITY
  function automatic bit [1:0] entry_parity(xlat_t entry, lookup_t request);
    bit tag_parity;
    bit data_parity;
    bit [35:0] vpn;
    vpn = request.va[47:12] & page_mask(entry.size);
    tag_parity = ^{1'b1, entry.size, vpn, request.asid, request.vmid, entry.is_global, request.ns};
    data_parity = ^{entry.ppn, entry.attr[7:0], entry.attr[9:8], entry.ap, entry.s2ap, entry.s2};
    return {data_parity, tag_parity};
  endfunction

  // PAGE-TABLE BUILDER
  class table_builder;
    page_memory mem;
    bit [47:0] next_stage2_table;
    bit [47:0] next_stage1_table;
    bit [47:0] next_nested_ipa;
    bit [47:0] next_nested_pa;
    bit [47:0] vroot;
    bit [35:0] table_pa [bit [35:0]];

    function new(page_memory memory);
      mem = memory;
      next_stage2_table = 48'h0000_0100_0000;
      next_stage1_table = 48'h0000_0200_0000;
      next_nested_ipa = 48'h0000_0300_0000;
      next_nested_pa = 48'h0000_0400_0000;
      vroot = 48'h0;
    endfunction

    function bit [47:0] alloc_stage2_table();
      bit [47:0] page;
      page = next_stage2_table;
      next_stage2_table += 48'h1000;
      return page;
    endfunction

    function bit [47:0] new_stage2_root();
      vroot = alloc_stage2_table();
      return vroot;
    endfunction

    // A nested stage-1 table lives at an IPA that stage 2 maps with a 4 KB page.
    function bit [47:0] alloc_stage1_table(bit nested);
      bit [47:0] ipa;
      bit [47:0] pa;
      if (!nested) begin
        pa = next_stage1_table;
        next_stage1_table += 48'h1000;
        return pa;
      end
      ipa = next_nested_ipa;
      pa = next_nested_pa;
      next_nested_ipa += 48'h1000;
      next_nested_pa += 48'h1000;
      table_pa[ipa[47:12]] = pa[47:12];
      void'(map_stage2(ipa, pa, 2'd0, 2'b11, 1'b1));
      return ipa;
    endfunction

    function bit [47:0] stage1_pa(bit [47:0] addr, bit nested);
      if (!nested) begin
        return addr;
      end
      return {table_pa[addr[47:12]], addr[11:0]};
    endfunction

    // Slot of the descriptor at a level, creating the tables above it.
    function bit [47:0] stage1_slot(bit [47:0] root, bit [47:0] va, int level, bit nested);
      bit [47:0] base;
      bit [47:0] slot;
      bit [47:0] next;
      bit [63:0] desc;
      base = root;
      for (int step = 0; step < level; step++) begin
        slot = stage1_pa(base + {36'h0, table_index(va, step), 3'b000}, nested);
        desc = mem.read(slot);
        if (desc[1:0] != 2'b11) begin
          next = alloc_stage1_table(nested);
          desc = table_desc(next);
          mem.write(slot, desc);
        end
        base = {desc[47:12], 12'h0};
      end
      return stage1_pa(base + {36'h0, table_index(va, level), 3'b000}, nested);
    endfunction

    function bit [47:0] stage2_slot(bit [47:0] ipa, int level);
      bit [47:0] base;
      bit [47:0] slot;
      bit [47:0] next;
      bit [63:0] desc;
      base = vroot;
      for (int step = 0; step < level; step++) begin
        slot = base + {36'h0, table_index(ipa, step), 3'b000};
        desc = mem.read(slot);
        if (desc[1:0] != 2'b11) begin
          next = alloc_stage2_table();
          desc = table_desc(next);
          mem.write(slot, desc);
        end
        base = {desc[47:12], 12'h0};
      end
      return base + {36'h0, table_index(ipa, level), 3'b000};
    endfunction

    function bit [47:0] map_stage1(bit [47:0] root, bit [47:0] va, bit [47:0] oa, bit [1:0] size,
                                   bit [2:0] attr_index, bit [1:0] sh, bit [1:0] ap, bit ng,
                                   bit af, bit nested);
      bit [47:0] slot;
      int level;
      level = 3 - int'(size);
      slot = stage1_slot(root, va, level, nested);
      mem.write(slot, leaf_desc(oa, level, attr_index, sh, ap, ng, af));
      return slot;
    endfunction

    function bit [47:0] map_stage2(bit [47:0] ipa, bit [47:0] pa, bit [1:0] size, bit [1:0] s2ap, bit af);
      bit [47:0] slot;
      int level;
      level = 3 - int'(size);
      slot = stage2_slot(ipa, level);
      mem.write(slot, leaf_desc(pa, level, 3'd0, 2'b00, s2ap, 1'b0, af));
      return slot;
    endfunction
  endclass

endpackage
