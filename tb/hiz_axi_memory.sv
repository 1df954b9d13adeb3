// Summary buffer memory model

module hiz_axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  longint       cycle,

  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp
);

  import hiz_ref_pkg::*;

  typedef struct {
    bit [3:0] id;
    bit [39:0] address;
    bit [127:0] data;
    bit held;
    longint due;
  } read_t;

  typedef struct {
    bit [3:0] id;
    bit [39:0] address;
    bit [127:0] data;
    longint due;
  } write_t;

  read_t reads [$];
  bit read_busy [16];
  bit [3:0] write_ids [$];
  bit [39:0] write_addresses [$];
  bit [127:0] write_data [$];
  write_t writes [$];
  bit write_busy [16];
  int line_writes [longint unsigned];
  int line_reads [longint unsigned];
  longint next_read_cycle;

  bit r_spurious;
  bit b_spurious;
  bit [39:0] r_address;
  bit [127:0] r_data;
  bit [39:0] b_address;
  bit [127:0] b_data;

  // previous edge, for the stability rules
  bit ar_waiting;
  bit [43:0] ar_held;
  bit aw_waiting;
  bit [43:0] aw_held;
  bit w_waiting;
  bit [127:0] w_held;

  initial begin
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 1;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    r_spurious = 0;
    b_spurious = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    next_read_cycle = 0;
    for (int i = 0; i < 16; i++) begin
      read_busy[i] = 0;
      write_busy[i] = 0;
    end
  end

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic void clear_all();
    reads.delete();
    writes.delete();
    write_ids.delete();
    write_addresses.delete();
    write_data.delete();
    line_writes.delete();
    line_reads.delete();
    next_read_cycle = 0;
    for (int i = 0; i < 16; i++) begin
      read_busy[i] = 0;
      write_busy[i] = 0;
    end
    memory_knobs.reads_outstanding = 0;
    memory_knobs.writes_outstanding = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
  endfunction

  function automatic void check_read(bit [3:0] id, bit [39:0] address);
    quad_t quad;
    longint unsigned line_address;
    read_t entry;
    if (arlen != 0 || arsize != 3'd4 || arburst != 2'b01 || arcache != 4'b0011 || arprot != 3'b000) begin
      report_error(cycle, $sformatf("AR for %010h has len %0d size %0d burst %0d cache %b prot %b", address, arlen, arsize, arburst, arcache, arprot));
    end
    if (!model.quad_of_address(address, quad)) begin
      report_error(cycle, $sformatf("AR address %010h is not a line of the summary buffer at %010h", address, model.base));
    end
    if (read_busy[id]) begin
      report_error(cycle, $sformatf("AR ID %0d reused while its read is outstanding", id));
    end
    line_address = longint'(address >> 4);
    if (line_writes.exists(line_address)) begin
      report_error(cycle, $sformatf("AR for %010h (quad %05h) while a write of that line is not yet acknowledged", address, quad));
    end
    if (line_reads.exists(line_address)) begin
      report_error(cycle, $sformatf("AR for %010h (quad %05h) while an earlier read of that line is outstanding", address, quad));
      line_reads[line_address]++;
    end else begin
      line_reads[line_address] = 1;
    end
    if (memory_knobs.reads_outstanding >= 16) begin
      report_error(cycle, "more than 16 reads outstanding");
    end
    if (model.quad_of_address(address, quad)) begin
      if (memory_knobs.reads_of_quad.exists(quad)) begin
        memory_knobs.reads_of_quad[quad]++;
      end else begin
        memory_knobs.reads_of_quad[quad] = 1;
      end
      memory_knobs.last_read_cycle[quad] = cycle;
    end
    entry.id = id;
    entry.address = address;

    // Take the data now when asked. A write issued after this read may then be missed,
    // which AXI allows, because the two are not ordered.
    entry.data = model.memory_read(line_address);
    entry.due = cycle + random_range(memory_knobs.read_latency_min, memory_knobs.read_latency_max);
    entry.held = memory_knobs.hold_reads;
    reads.push_back(entry);
    read_busy[id] = 1;
    memory_knobs.reads++;
    memory_knobs.reads_outstanding++;
    if (memory_knobs.reads_outstanding > memory_knobs.max_reads_outstanding) begin
      memory_knobs.max_reads_outstanding = memory_knobs.reads_outstanding;
    end
  endfunction

  function automatic void check_write_address(bit [3:0] id, bit [39:0] address);
    quad_t quad;
    if (awlen != 0 || awsize != 3'd4 || awburst != 2'b01 || awcache != 4'b0011 || awprot != 3'b000) begin
      report_error(cycle, $sformatf("AW for %010h has len %0d size %0d burst %0d cache %b prot %b", address, awlen, awsize, awburst, awcache, awprot));
    end
    if (!model.quad_of_address(address, quad)) begin
      report_error(cycle, $sformatf("AW address %010h is not a line of the summary buffer at %010h", address, model.base));
    end else if (id != quad[3:0]) begin
      report_error(cycle, $sformatf("AW for quad %05h has ID %0d, expected addr[3:0] %0d", quad, id, quad[3:0]));
    end
    if (write_busy[id]) begin
      report_error(cycle, $sformatf("AW ID %0d issued while a write with that ID is outstanding", id));
    end
    write_busy[id] = 1;
    write_ids.push_back(id);
    write_addresses.push_back(address);
    if (line_writes.exists(longint'(address >> 4))) begin
      line_writes[longint'(address >> 4)]++;
    end else begin
      line_writes[longint'(address >> 4)] = 1;
    end
    memory_knobs.writes++;
    memory_knobs.writes_outstanding++;
    if (memory_knobs.writes_outstanding > memory_knobs.max_writes_outstanding) begin
      memory_knobs.max_writes_outstanding = memory_knobs.writes_outstanding;
    end
    if (model.quad_of_address(address, quad)) begin
      if (memory_knobs.writes_of_quad.exists(quad)) begin
        memory_knobs.writes_of_quad[quad]++;
      end else begin
        memory_knobs.writes_of_quad[quad] = 1;
      end
    end
  endfunction

  // pair write addresses with data in order
  function automatic void pair_writes();
    write_t entry;
    while (write_ids.size() > 0 && write_data.size() > 0) begin
      entry.id = write_ids.pop_front();
      entry.address = write_addresses.pop_front();
      entry.data = write_data.pop_front();
      entry.due = cycle + random_range(memory_knobs.write_latency_min, memory_knobs.write_latency_max);
      writes.push_back(entry);
    end
  endfunction

  always @(posedge clk) begin
    quad_t quad;
    longint unsigned line_address;
    int pick;
    int candidates [$];

    if (!rst_n) begin

      // drop everything in flight, as the interconnect is reset with the core
      clear_all();
      arready <= 0;
      rvalid <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      r_spurious = 0;
      b_spurious = 0;
    end else begin

      // check held channels
      if (active) begin
        if (ar_waiting && (!arvalid || {arid, araddr} != ar_held)) begin
          report_error(cycle, "AR changed or dropped before it was accepted");
        end
        if (aw_waiting && (!awvalid || {awid, awaddr} != aw_held)) begin
          report_error(cycle, "AW changed or dropped before it was accepted");
        end
        if (w_waiting && (!wvalid || wdata != w_held)) begin
          report_error(cycle, "W changed or dropped before it was accepted");
        end
      end
      // check that a write's address and data start together
      if (active && awvalid && !aw_waiting && !wvalid && !w_waiting && write_data.size() == 0) begin
        report_error(cycle, $sformatf("AW for %010h issued without its W beat", awaddr));
      end
      if (active && wvalid && !w_waiting && !awvalid && !aw_waiting && write_ids.size() == 0) begin
        report_error(cycle, "W beat issued without its AW");
      end
      ar_waiting = active && arvalid && !arready;
      ar_held = {arid, araddr};
      aw_waiting = active && awvalid && !awready;
      aw_held = {awid, awaddr};
      w_waiting = active && wvalid && !wready;
      w_held = wdata;

      // take read addresses
      if (active && arvalid && arready) begin
        check_read(arid, araddr);
      end

      // take write addresses and data
      if (active && awvalid && awready) begin
        check_write_address(awid, awaddr);
      end
      if (active && wvalid && wready) begin
        if (wstrb != 16'hFFFF || !wlast) begin
          report_error(cycle, $sformatf("W beat has strobes %04h and last %0d", wstrb, wlast));
        end
        write_data.push_back(wdata);
      end
      pair_writes();

      // finish a read beat
      if (rvalid && rready) begin
        if (r_spurious) begin
          r_spurious = 0;
        end else begin
          read_busy[rid] = 0;
          memory_knobs.read_beats++;
          memory_knobs.reads_outstanding--;
          line_address = longint'(r_address >> 4);
          if (line_reads.exists(line_address)) begin
            line_reads[line_address]--;
            if (line_reads[line_address] == 0) begin
              line_reads.delete(line_address);
            end
          end
          if (model.quad_of_address(r_address, quad)) begin
            if (rresp != RESP_OKAY) begin
              model.fill_failed(quad);
              memory_knobs.read_errors++;
              memory_knobs.last_error_address = r_address;
            end
            model.fill_cycle[quad] = cycle;
          end
        end
      end

      // finish a write response, and only then change memory
      if (bvalid && bready) begin
        if (b_spurious) begin
          b_spurious = 0;
        end else begin
          write_busy[bid] = 0;
          line_address = longint'(b_address >> 4);
          if (line_writes.exists(line_address)) begin
            line_writes[line_address]--;
            if (line_writes[line_address] == 0) begin
              line_writes.delete(line_address);
            end
          end
          memory_knobs.write_responses++;
          memory_knobs.writes_outstanding--;
          if (bresp == RESP_OKAY) begin
            model.memory_write(line_address, b_data);
          end else begin
            memory_knobs.write_errors++;
            memory_knobs.last_error_address = b_address;
            if (model.quad_of_address(b_address, quad)) begin
              model.loose_lines[quad] = 1;
            end
          end
        end
      end

      // offer the next read beat, any due read in any order
      if (!rvalid || rready) begin
        rvalid <= 0;
        candidates.delete();
        if (memory_knobs.spurious_r_id >= 0) begin
          rvalid <= 1;
          rid <= 4'(memory_knobs.spurious_r_id);
          rdata <= '0;
          rresp <= RESP_OKAY;
          r_spurious = 1;
          memory_knobs.spurious_r_id = -1;
        end else if (!memory_knobs.hold_reads) begin

          // Return the reads that were held no faster than the gap allows. Later reads keep
          // their own latency.
          foreach (reads[i]) begin
            line_address = longint'(reads[i].address >> 4);
            if (reads[i].due <= cycle && (!reads[i].held || cycle >= next_read_cycle) && (!memory_knobs.read_release.exists(line_address) || memory_knobs.read_release[line_address] <= cycle)) begin
              candidates.push_back(i);
            end
          end
          if (candidates.size() > 0 && chance(memory_knobs.read_send_percent)) begin
            pick = candidates[random_range(0, candidates.size() - 1)];
            line_address = longint'(reads[pick].address >> 4);
            rvalid <= 1;
            rid <= reads[pick].id;
            r_address = reads[pick].address;
            r_data = memory_knobs.read_data_at_address ? reads[pick].data : model.memory_read(line_address);
            if (memory_knobs.read_error.exists(line_address)) begin
              rresp <= memory_knobs.read_error[line_address];
              rdata <= memory_knobs.read_error[line_address] == RESP_DECERR ? '0 : r_data;
            end else begin
              rresp <= RESP_OKAY;
              rdata <= r_data;
            end
            reads.delete(pick);
            if (memory_knobs.read_gap_max > 0 && reads[pick].held) begin
              next_read_cycle = cycle + random_range(memory_knobs.read_gap_min, memory_knobs.read_gap_max);
            end

            // hold every later read of a watched line until the bench releases it
            if (memory_knobs.hold_later_reads.exists(line_address)) begin
              memory_knobs.read_release[line_address] = 64'h7FFF_FFFF_FFFF_FFFF;
            end
          end
        end
      end

      // offer the next write response, any due write in any order
      if (!bvalid || bready) begin
        bvalid <= 0;
        candidates.delete();
        if (memory_knobs.spurious_b_id >= 0) begin
          bvalid <= 1;
          bid <= 4'(memory_knobs.spurious_b_id);
          bresp <= RESP_OKAY;
          b_spurious = 1;
          memory_knobs.spurious_b_id = -1;
        end else if (!memory_knobs.hold_writes) begin
          foreach (writes[i]) begin
            if (writes[i].due <= cycle) begin
              candidates.push_back(i);
            end
          end
          if (candidates.size() > 0 && chance(memory_knobs.write_send_percent)) begin
            pick = candidates[random_range(0, candidates.size() - 1)];
            line_address = longint'(writes[pick].address >> 4);
            bvalid <= 1;
            bid <= writes[pick].id;
            b_address = writes[pick].address;
            b_data = writes[pick].data;
            bresp <= memory_knobs.write_error.exists(line_address) ? memory_knobs.write_error[line_address] : RESP_OKAY;
            writes.delete(pick);
          end
        end
      end

      // random ready delays
      arready <= chance(memory_knobs.ar_ready_percent);
      awready <= !memory_knobs.hold_aw && chance(memory_knobs.aw_ready_percent);
      wready <= !memory_knobs.hold_w && chance(memory_knobs.w_ready_percent);
    end
  end

endmodule
