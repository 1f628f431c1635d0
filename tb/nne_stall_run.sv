`timescale 1ns/1ps

localparam int STALL_LEAST_READS = 256;
localparam int STALL_PHASES = 12;

bit     stall_swapped = 0;
longint stall_swap_cycle = -1;

// the swap message ends the update
task automatic stall_watch_swap();
  forever begin
    @(negedge nne_cluster_tb.core_clk);
    if (nne_cluster_tb.wchain_out_valid && nne_cluster_tb.wchain_out_data == nne_cluster_tb.SWAP_MESSAGE
        && !stall_swapped) begin
      stall_swapped = 1;
      stall_swap_cycle = nne_cluster_tb.cycle;
    end
  end
endtask

// u_weights reads from START to the swap message
task automatic stall_pass(input longint start);
  int          words [$];
  int          id;
  int          p;
  int          reads;
  longint      landed;
  longint      first_landed;
  longint      last_landed;
  logic [15:0] value;
  logic [15:0] master_before [int];
  logic [15:0] master_after [int];
  bit          phase_seen [STALL_PHASES];
  int          phases;

  for (int i = 0; i < 128; i++) if (nne_cluster_tb.used(i)) words.push_back(i);
  stall_swapped = 0;
  reads = 0;
  first_landed = -1;
  last_landed = -1;

  while (!stall_swapped) begin
    // wait for an idle master, so that the update run's own transfers keep their timing
    if (!nne_cluster_tb.master.idle()) begin
      @(posedge nne_cluster_tb.hclk);
      continue;
    end

    p = words[reads % words.size()];
    nne_cluster_tb.master.issue_raw(nne_cluster_tb.WEIGHTS + 12'(4 * p), 1'b0, 32'h0, 3'd2, 2'b10, 1'b1, 0, id);
    nne_cluster_tb.master.wait_id(id);
    landed = nne_cluster_tb.cycle - start;
    if (nne_cluster_tb.master.aborted[id] || nne_cluster_tb.master.resp[id]) begin
      nne_cluster_tb.fail($sformatf("stall: read of u_weights word %02h during the update answered %s", p,
                                    nne_cluster_tb.master.aborted[id] ? "nothing" : "ERROR"));
      continue;
    end
    if (stall_swapped) break;

    // a master keeps its value until step 4 and then changes once
    value = nne_cluster_tb.master.rdata[id][15:0];
    if (!master_before.exists(p)) begin
      master_before[p] = value;
    end else if (value != master_before[p]) begin
      if (!master_after.exists(p)) master_after[p] = value;
      else if (value != master_after[p])
        nne_cluster_tb.fail($sformatf("stall: master %02h read %04h during the update after %04h and %04h",
                                      p, value, master_before[p], master_after[p]));
    end else if (master_after.exists(p)) begin
      nne_cluster_tb.fail($sformatf("stall: master %02h went back to %04h after %04h during the update",
                                    p, value, master_after[p]));
    end

    if (first_landed < 0) first_landed = landed;
    last_landed = landed;
    phase_seen[int'(landed % longint'(STALL_PHASES))] = 1;
    reads++;
    repeat (reads % 3) @(posedge nne_cluster_tb.hclk);
  end

  // enough reads, spread over the pass
  phases = 0;
  foreach (phase_seen[i]) phases += phase_seen[i];
  nne_cluster_tb.note($sformatf("stall: %0d u_weights reads from cycle %0d to %0d after START, %0d of %0d phases, swap message at %0d, %0d masters changed",
                                reads, first_landed, last_landed, phases, STALL_PHASES, stall_swap_cycle - start,
                                master_after.num()));
  if (reads < STALL_LEAST_READS)
    nne_cluster_tb.fail($sformatf("stall: only %0d u_weights reads during the update, at least %0d expected",
                                  reads, STALL_LEAST_READS));
  if (phases < STALL_PHASES)
    nne_cluster_tb.fail($sformatf("stall: reads landed in %0d of %0d cycle phases of the update", phases, STALL_PHASES));
endtask

task automatic stall_run();
  longint start;
  fork
    stall_watch_swap();
  join_none
  start = 0;
  forever begin
    @(posedge nne_cluster_tb.core_clk);
    if (nne_cluster_tb.start_cycle != start) begin
      start = nne_cluster_tb.start_cycle;
      stall_pass(start);
    end
  end
endtask

// nne_cluster_tb has no hook for another run and the bench rules refuse bind,
// so the run is started by a static initializer of the compilation unit
function automatic bit stall_launch();
  if ($test$plusargs("stall"))
    fork
      stall_run();
    join_none
  return 1'b1;
endfunction

bit stall_launched = stall_launch();
