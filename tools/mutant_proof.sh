#!/usr/bin/env bash
# equivalence of a sign-off mutant with the RTL: tools/mutant_proof.sh MUTANT WORKDIR, where MUTANT is the
# number in the top's draw or part-N in the partition's
set -euo pipefail

cd "$(dirname "$0")/.."
mutant=${1:?mutant number}
edit=edit_${mutant//-/_}
work=${2:?work folder}
threads=${TOOL_THREADS:-3}
budget=${EQCHECK_BUDGET_S:-600}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/ihp-sg13g2}
lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
lef=$platform/lef/sg13g2_tech.lef
model_budget=${MODEL_BUDGET_S:-1200}
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
macro_libs=($sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
            $sram_lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
            $sram_lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib)

# mutant 109: read_macro of a bank BIST engine is never reset
edit_109() {
  python3 - "$1" "$2" <<'PY'
import sys
text = open(sys.argv[1]).read()
old_reset = "      read_macro <= 1'b0;\n"
old_load = "      read_port <= running && op_read;\n      read_macro <= read_port;\n"
anchor = "  // the macro output arrives late in the cycle"
for old in (old_reset, old_load, anchor):
    if text.count(old) != 1:
        sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
text = text.replace(old_reset, "")
text = text.replace(old_load, "      read_port <= running && op_read;\n")
text = text.replace(anchor, "  always_ff @(posedge clk) begin\n    read_macro <= read_port;\n  end\n\n" + anchor)
open(sys.argv[2], "w").write(text)
PY
}

# mutant 24: the packer counts as empty whenever dec_tvalid is low
edit_24() {
  python3 - "$1" "$2" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "  assign empty = (slot_valid == '0) && !dec_tvalid;\n"
if text.count(old) != 1:
    sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
open(sys.argv[2], "w").write(text.replace(old, "  assign empty = !dec_tvalid;\n"))
PY
}

# mutant 93: frame control takes stat_min into stat_in_min also while frozen
edit_93() {
  python3 - "$1" "$2" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "  always_ff @(posedge clk) begin\n    if (run) begin\n      stat_in_min <= stat_min;\n"
new = "  always_ff @(posedge clk) begin\n    stat_in_min <= stat_min;\n    if (run) begin\n"
if text.count(old) != 1:
    sys.exit("mutant_proof: the edit no longer matches the RTL at 'stat_in_min <= stat_min'")
open(sys.argv[2], "w").write(text.replace(old, new))
PY
}

# partition mutants of release 1.3's draw, named part-N. MUTANT_PROOF_WRONG=1 makes each edit a
# change that a port shows instead, on which the recipe must fail.
wrong=${MUTANT_PROOF_WRONG:-0}

# part-14: step[0] stuck at 1 in the inner alpha unit's 'step != 5'd30', so it also reads at step 30
# (wrong: it reads at step 30 instead of step 28)
edit_part_14() {
  python3 - "$1" "$2" "$wrong" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "  assign mem_read = !step[0] && (step != 5'd30);\n"
new = "  assign mem_read = !step[0] && ({step[4:1], 1'b1} != 5'd30);\n"
if sys.argv[3] == "1":
    new = "  assign mem_read = !step[0] && (step != 5'd28);\n"
if text.count(old) != 1:
    sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
open(sys.argv[2], "w").write(text.replace(old, new))
PY
}

# part-15: '!test_enable' stuck at 1 in the LLR macro's men_held (wrong: the test enable not inverted)
edit_part_15() {
  python3 - "$1" "$2" "$wrong" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "  assign men_held = men && !test_enable;\n"
new = "  assign men_held = men;\n"
if sys.argv[3] == "1":
    new = "  assign men_held = men && test_enable;\n"
if text.count(old) != 1:
    sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
open(sys.argv[2], "w").write(text.replace(old, new))
PY
}

# part-28: test_mode stuck at 0 in 'scan_en || test_mode' (wrong: test_mode inverted)
edit_part_28() {
  python3 - "$1" "$2" "$wrong" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "  assign test_enable = scan_en || test_mode;\n"
new = "  assign test_enable = scan_en;\n"
if sys.argv[3] == "1":
    new = "  assign test_enable = scan_en || !test_mode;\n"
if text.count(old) != 1:
    sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
open(sys.argv[2], "w").write(text.replace(old, new))
PY
}

# part-90: the decision word shifts at every step, not only with out_valid (wrong: not at the first
# index of a window)
edit_part_90() {
  python3 - "$1" "$2" "$wrong" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "    if (out_valid) begin\n      word <= {word[29:0], decision};\n"
new = "    word <= {word[29:0], decision};\n    if (out_valid) begin\n"
if sys.argv[3] == "1":
    new = "    if (out_valid && out_index != 5'd31) begin\n      word <= {word[29:0], decision};\n    end\n    if (out_valid) begin\n"
if text.count(old) != 1:
    sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
open(sys.argv[2], "w").write(text.replace(old, new))
PY
}

# part-103: running stuck at 0 in the inner alpha BIST engine's '!running', so busy falls once the
# pipeline is empty. The edit makes the engine copy; which instance takes it is wired in the model.
edit_part_103() {
  python3 - "$1" "$2" <<'PY'
import sys
text = open(sys.argv[1]).read()
old = "    end else if (busy && !running && !draining) begin\n"
if text.count(old) != 1:
    sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
open(sys.argv[2], "w").write(text.replace(old, "    end else if (busy && !draining) begin\n"))
PY
}

# part-105: start is never reset. The edit adds the mutant's register beside the RTL's, on the same
# clock and input, for the model to compare (wrong: the added register on the free clock).
edit_part_105() {
  python3 - "$1" "$2" "$wrong" <<'PY'
import sys
text = open(sys.argv[1]).read()
anchors = ["  always_ff @(posedge run_clk or negedge rst_n) begin\n    if (!rst_n) begin\n      start <= 1'b0;\n",
           "    end else begin\n      start <= fc_start;\n"]
for old in anchors:
    if text.count(old) != 1:
        sys.exit(f"mutant_proof: the edit no longer matches the RTL at '{old.strip()}'")
clock = "clk" if sys.argv[3] == "1" else "run_clk"
added = ("  logic start_mutant;\n\n"
         f"  always_ff @(posedge {clock}) begin\n    start_mutant <= fc_start;\n  end\n\n")
open(sys.argv[2], "w").write(text.replace(anchors[0], added + anchors[0]))
PY
}

# models for mutants of the packer and frame control, which the equivalence tool leaves undecided.
# The mutant parts from the RTL only after a condition that the other checks show unreachable.
write_models() {
  local dir=$1

  write_icg "$dir"

  cat > "$dir/model_pkg.sv" <<'SV'
package mutant_model_pkg;

  typedef struct packed {
    logic [3:0]       word_valid;
    logic [3:0][5:0]  word_window;
    logic [3:0][31:0] word_data;
    logic [3:0]       stat_valid;
    logic [3:0][7:0]  stat_min;
    logic [3:0][16:0] stat_sum;
    logic             dec_tready;
    logic             frame_loaded;
    logic             llr_idle;
    logic             llr_no_frame;
    logic             adv;
    logic             queues_idle;
    logic [3:0]       max_iter;
    logic [3:0]       min_iter;
    logic [7:0]       threshold;
    logic             early_en;
    logic             bist_request;
    logic             clear_busy;
    logic [7:0]       bank_bist_busy;
    logic [7:0]       bank_bist_done;
    logic [7:0]       bank_bist_fail;
    logic             part_bist_busy;
    logic             part_bist_fail;
    logic             own_request;
  } pair_in_t;

  typedef struct packed {
    logic [31:0] dec_tdata;
    logic        dec_tvalid;
    logic        dec_tlast;
    logic        run_early;
    logic        run;
    logic        frame_taken;
    logic        llr_hold;
    logic        llr_discard;
    logic        frame_active;
    logic [13:0] tau;
    logic [12:0] fwd_last_step;
    logic        fc_adv;
    logic        fc_start;
    logic        fc_parity;
    logic        fc_final;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_fail;
    logic        status_valid;
    logic [3:0]  status_iterations;
    logic        status_early;
    logic [7:0]  status_min;
    logic [18:0] status_sum;
    logic        clear_start;
    logic        clearing;
    logic        bist_en;
    logic [7:0]  bank_bist_start;
    logic        part_bist_start;
    logic        own_grant;
    logic        own_refuse;
  } pair_out_t;

endpackage
SV

  local suffix
  for suffix in "" _mutant; do
    cat > "$dir/frame_pair$suffix.sv" <<SV
module frame_pair$suffix
  import mutant_model_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  pair_in_t  in,
  output pair_out_t out
);
  logic freeze_request;
  logic empty;

  sccc_packer$suffix u_packer (
    .clk, .rst_n, .run(out.run), .hd_valid(in.word_valid), .hd_window(in.word_window), .hd_data(in.word_data),
    .dec_tdata(out.dec_tdata), .dec_tvalid(out.dec_tvalid), .dec_tlast(out.dec_tlast), .dec_tready(in.dec_tready),
    .freeze_request, .empty);

  sccc_frame_ctl$suffix u_frame_ctl (
    .clk, .rst_n, .freeze_request, .run_early(out.run_early), .run(out.run), .frame_loaded(in.frame_loaded),
    .frame_taken(out.frame_taken), .llr_idle(in.llr_idle), .llr_no_frame(in.llr_no_frame), .llr_hold(out.llr_hold),
    .llr_discard(out.llr_discard), .adv(in.adv), .queues_idle(in.queues_idle), .frame_active(out.frame_active),
    .tau(out.tau), .fwd_last_step(out.fwd_last_step), .fc_adv(out.fc_adv), .fc_start(out.fc_start),
    .fc_parity(out.fc_parity), .fc_final(out.fc_final), .stat_valid(in.stat_valid), .stat_min(in.stat_min),
    .stat_sum(in.stat_sum), .max_iter(in.max_iter), .min_iter(in.min_iter), .threshold(in.threshold),
    .early_en(in.early_en), .bist_request(in.bist_request), .bist_busy(out.bist_busy), .bist_done(out.bist_done),
    .bist_fail(out.bist_fail), .status_valid(out.status_valid), .status_iterations(out.status_iterations),
    .status_early(out.status_early), .status_min(out.status_min), .status_sum(out.status_sum),
    .clear_start(out.clear_start), .clear_busy(in.clear_busy), .clearing(out.clearing), .bist_en(out.bist_en),
    .bank_bist_start(out.bank_bist_start), .bank_bist_busy(in.bank_bist_busy), .bank_bist_done(in.bank_bist_done),
    .bank_bist_fail(in.bank_bist_fail), .part_bist_start(out.part_bist_start), .part_bist_busy(in.part_bist_busy),
    .part_bist_fail(in.part_bist_fail), .own_request(in.own_request), .own_grant(out.own_grant),
    .own_refuse(out.own_refuse), .packer_empty(empty));
endmodule
SV
  done

  # the RTL pair and the mutant pair on the same free inputs
  cat > "$dir/guard_check.sv" <<'SV'
module guard_check
  import mutant_model_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  pair_in_t in,
  output logic     violation
);
  logic      core_rst_n;
  pair_out_t ref_out;
  pair_out_t mut_out;
  logic      seen;

  sccc_reset_sync u_core_reset (.clk, .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  frame_pair u_ref (.clk, .rst_n(core_rst_n), .in, .out(ref_out));
  frame_pair_mutant u_mut (.clk, .rst_n(core_rst_n), .in, .out(mut_out));

  always_ff @(posedge clk) begin
    if (`CONDITION) begin
      seen <= 1'b1;
    end
  end

  assign violation = ref_out != mut_out && !seen && !(`CONDITION);
endmodule
SV

  # run falls only three cycles after a decision word was taken in a run cycle
  cat > "$dir/freeze_check.sv" <<'SV'
module freeze_check
  import mutant_model_pkg::*;
(
  input  logic     clk,
  input  logic     rst_n,
  input  pair_in_t in,
  output logic     violation
);
  logic      core_rst_n;
  pair_out_t ref_out;
  logic [2:0] taken;
  logic       run_before;

  sccc_reset_sync u_core_reset (.clk, .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  frame_pair u_ref (.clk, .rst_n(core_rst_n), .in, .out(ref_out));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      taken <= '0;
      run_before <= 1'b1;
    end else begin
      taken <= {taken[1:0], ref_out.run && in.word_valid != 4'h0};
      run_before <= ref_out.run;
    end
  end

  assign violation = core_rst_n && run_before && !ref_out.run && !taken[2];
endmodule
SV

  # four partitions with free inputs: their decision and statistics senders load in the same run
  # cycles, and two such cycles are GAP run cycles apart or more
  cat > "$dir/sender_check.sv" <<'SV'
module sender_check
  import sccc_part_pkg::*;
#(
  parameter int GAP = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fc_run,
  input  logic        fc_adv,
  input  logic        fc_start,
  input  logic        fc_parity,
  input  logic        fc_final,
  input  logic [3:0]  llrw_valid,
  input  logic [LLRW_CHUNK_W-1:0] llrw_data,
  input  logic [3:0]  inr_rvalid,
  input  logic [4:0]  inr_rtag,
  input  logic [15:0] inr_rdata,
  input  logic [3:0]  otr_rvalid,
  input  logic [4:0]  otr_rtag,
  input  logic [10:0] otr_raddr,
  input  logic [15:0] otr_rdata,
  input  logic [3:0]  nii_in_valid,
  input  logic [NII_CHUNK_W-1:0] nii_in_data,
  input  logic [3:0]  cfg_valid,
  input  logic [CFG_CHUNK_W-1:0] cfg_data,
  output logic        violation
);
  logic core_rst_n;

  sccc_reset_sync u_core_reset (.clk, .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));

  for (genvar p = 0; p < 4; p++) begin : g_part
    sccc_part u_part (
      .clk, .rst_n(core_rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(2'b00), .scan_out(),
      .part_id(2'(p)), .llrw_valid(llrw_valid[p]), .llrw_ready(), .llrw_data,
      .inr_valid(), .inr_addr(), .inr_tag(), .inr_rvalid(inr_rvalid[p]), .inr_rtag, .inr_rdata,
      .inw_valid(), .inw_addr(), .inw_data(),
      .otr_valid(), .otr_step(), .otr_rvalid(otr_rvalid[p]), .otr_rtag, .otr_raddr, .otr_rdata,
      .otw_valid(), .otw_addr(), .otw_data(),
      .nii_valid(), .nii_data(), .nii_in_valid(nii_in_valid[p]), .nii_in_data,
      .hd_valid(), .hd_data(), .fc_run, .fc_adv, .fc_start, .fc_parity, .fc_final,
      .fc_stat_valid(), .fc_stat_data(), .cfg_valid(cfg_valid[p]), .cfg_data, .cfg_rvalid(), .cfg_rdata());
  end

  logic [3:0] hd_load;
  logic [3:0] stat_load;
  logic [3:0] part_run;
  logic       any_load;
  logic [4:0] since;

  assign hd_load = {g_part[3].u_part.u_result.hd_send, g_part[2].u_part.u_result.hd_send,
                    g_part[1].u_part.u_result.hd_send, g_part[0].u_part.u_result.hd_send};
  assign stat_load = {g_part[3].u_part.u_result.stat_send, g_part[2].u_part.u_result.stat_send,
                      g_part[1].u_part.u_result.stat_send, g_part[0].u_part.u_result.stat_send};
  assign part_run = {g_part[3].u_part.run, g_part[2].u_part.run, g_part[1].u_part.run, g_part[0].u_part.run};
  assign any_load = hd_load != 4'h0 || stat_load != 4'h0;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      since <= 5'(GAP);
    end else if (part_run[0]) begin
      if (any_load) begin
        since <= '0;
      end else if (since != 5'(GAP)) begin
        since <= since + 5'd1;
      end
    end
  end

  assign violation = core_rst_n && ((part_run != 4'h0 && part_run != 4'hf)
                     || (stat_load != 4'h0 && stat_load != 4'hf)
                     || (any_load && (!part_run[0] || since != 5'(GAP))));
endmodule
SV

  # a statistics word never completes one or two run cycles after a decision word, with the
  # partitions as senders that load at the events of the sender check
  cat > "$dir/event_check.sv" <<'SV'
module event_check
  import sccc_part_pkg::*;
  import mutant_model_pkg::*;
#(
  parameter int GAP = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_done,
  input  logic [3:0]  hd_send,
  input  logic        stat_send,
  input  logic [3:0][HD_WORD_W-1:0]   hd_word,
  input  logic [3:0][STAT_WORD_W-1:0] stat_out,
  input  pair_in_t    free,
  output logic        violation
);
  logic      core_rst_n;
  logic      run_clk;
  logic      part_run;
  logic      part_clk;
  logic [4:0] gap;
  logic      event_now;
  pair_in_t  in;
  pair_out_t ref_out;

  sccc_reset_sync u_core_reset (.clk, .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  sccc_clock_gate u_run_gate (.clk, .enable(ref_out.run || !core_rst_n), .test_enable(1'b0), .gclk(run_clk));

  // the partition's own run register and gate
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      part_run <= 1'b0;
    end else begin
      part_run <= ref_out.run_early;
    end
  end

  sccc_clock_gate u_part_gate (.clk, .enable(part_run || !core_rst_n), .test_enable(1'b0), .gclk(part_clk));

  assign event_now = word_done && gap == 5'(GAP);

  always_ff @(posedge part_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      gap <= 5'(GAP);
    end else if (event_now) begin
      gap <= '0;
    end else if (gap != 5'(GAP)) begin
      gap <= gap + 5'd1;
    end
  end

  logic [3:0]                   hd_valid;
  logic [3:0][HD_CHUNK_W-1:0]   hd_data;
  logic [3:0]                   fc_stat_valid;
  logic [3:0][STAT_CHUNK_W-1:0] fc_stat_data;
  logic [3:0]                   word_valid;
  logic [3:0][HD_WORD_W-1:0]    word;
  logic [3:0]                   stat_valid;
  logic [3:0][STAT_WORD_W-1:0]  stat_word;

  always_comb begin
    in = free;
    in.word_valid = word_valid;
    in.stat_valid = stat_valid;
    for (int p = 0; p < 4; p++) begin
      in.word_window[p] = word[p][5:0];
      in.word_data[p] = word[p][37:6];
      in.stat_min[p] = stat_word[p][7:0];
      in.stat_sum[p] = stat_word[p][24:8];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_link
    sccc_serializer #(.WORD_W(HD_WORD_W), .CHUNK_W(HD_CHUNK_W)) u_hd_sender (
      .clk(part_clk), .rst_n(core_rst_n), .enable(1'b1), .load(event_now && hd_send[p]), .length(3'd5),
      .word(hd_word[p]), .busy(), .valid(hd_valid[p]), .data(hd_data[p]));
    sccc_serializer #(.WORD_W(STAT_WORD_W), .CHUNK_W(STAT_CHUNK_W)) u_stat_sender (
      .clk(part_clk), .rst_n(core_rst_n), .enable(1'b1), .load(event_now && stat_send), .length(3'd5),
      .word(stat_out[p]), .busy(), .valid(fc_stat_valid[p]), .data(fc_stat_data[p]));
    sccc_deserializer #(.WORD_W(HD_WORD_W), .CHUNK_W(HD_CHUNK_W)) u_hd_receiver (
      .clk(run_clk), .rst_n(core_rst_n), .enable(1'b1), .valid(hd_valid[p]), .data(hd_data[p]),
      .word_valid(word_valid[p]), .word(word[p]));
    sccc_deserializer #(.WORD_W(STAT_WORD_W), .CHUNK_W(STAT_CHUNK_W)) u_stat_receiver (
      .clk(run_clk), .rst_n(core_rst_n), .enable(1'b1), .valid(fc_stat_valid[p]), .data(fc_stat_data[p]),
      .word_valid(stat_valid[p]), .word(stat_word[p]));
  end

  frame_pair u_ref (.clk, .rst_n(core_rst_n), .in, .out(ref_out));

  logic [1:0] hd_before;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hd_before <= '0;
    end else if (ref_out.run) begin
      hd_before <= {hd_before[0], word_valid != 4'h0};
    end
  end

  assign violation = core_rst_n && ref_out.run && stat_valid[0] && hd_before != 2'b00;
endmodule
SV
}

# one check: 'violation' never rises. Partition decisions, magnitudes and macro outputs are free.
# Every register starts at zero before the first optimization, or opt may pick a power-up value
# that suits it.
check_model() {
  local name=$1 top=$2 defines=$3
  shift 3
  local dir=$work/model
  cat > "$dir/$name.ys" <<YS
read_liberty -lib ${macro_libs[*]}
read_slang --top $top --single-unit --ignore-timing --ignore-assertions $defines -I$PWD/rtl/part $*
proc
flatten
${model_cuts-cutpoint w:*u_part.decision w:*u_part.magnitude}
delete t:RM_IHPSG13*
memory_map
setundef -undriven -anyseq
setundef -init -zero
clk2fflogic
setundef -init -zero
setundef -undriven -anyseq
opt -fast
setundef -anyseq
techmap
opt -fast
setundef -anyseq
aigmap
opt_clean
write_aiger -zinit $name.aig
YS
  (cd "$dir" && yosys -q -l "$name.build.log" "$name.ys" > /dev/null 2>&1) || {
    grep -i error "$dir/$name.build.log" | head -5
    echo "mutant $mutant: $name could not be built"
    return 1
  }
  (cd "$dir" && timeout $((model_budget + 60)) yosys-abc -c \
    "read_aiger $name.aig; strash; scleanup; scorr; dc2; print_stats; pdr -T $model_budget" > "$name.log" 2>&1) || true
  if grep -q "Property proved" "$dir/$name.log"; then
    echo "mutant $mutant: $name proved"
    return 0
  fi
  grep -h "asserted in frame\|Reached\|timeout" "$dir/$name.log" | tail -n 2 || true
  echo "mutant $mutant: $name not proved"
  return 1
}

# the kit's clock gate as a latch and an and gate
write_icg() {
  cat > "$1/icg.v" <<'SV'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
SV
}

# models for the partition mutants: the RTL partition with the mutant's unit beside it on the same
# signals, and a check whose 'violation' must never rise
write_part_models() {
  local dir=$1
  write_icg "$dir"

  cat > "$dir/part_env.svh" <<'SV'
`define PART_INPUTS \
  input  logic        clk, \
  input  logic        rst_n, \
  input  logic [1:0]  part_id, \
  input  logic        llrw_valid, \
  input  logic [LLRW_CHUNK_W-1:0] llrw_data, \
  input  logic        inr_rvalid, \
  input  logic [4:0]  inr_rtag, \
  input  logic [15:0] inr_rdata, \
  input  logic        otr_rvalid, \
  input  logic [4:0]  otr_rtag, \
  input  logic [10:0] otr_raddr, \
  input  logic [15:0] otr_rdata, \
  input  logic        nii_in_valid, \
  input  logic [NII_CHUNK_W-1:0] nii_in_data, \
  input  logic        fc_run, \
  input  logic        fc_adv, \
  input  logic        fc_start, \
  input  logic        fc_parity, \
  input  logic        fc_final, \
  input  logic        cfg_valid, \
  input  logic [CFG_CHUNK_W-1:0] cfg_data

`define PART_OUTPUTS \
  logic [1:0]  scan_out; \
  logic        llrw_ready; \
  logic        inr_valid; \
  logic [8:0]  inr_addr; \
  logic [4:0]  inr_tag; \
  logic        inw_valid; \
  logic [8:0]  inw_addr; \
  logic [15:0] inw_data; \
  logic        otr_valid; \
  logic [10:0] otr_step; \
  logic        otw_valid; \
  logic [10:0] otw_addr; \
  logic [15:0] otw_data; \
  logic        nii_valid; \
  logic [NII_CHUNK_W-1:0] nii_data; \
  logic        hd_valid; \
  logic [HD_CHUNK_W-1:0] hd_data; \
  logic        fc_stat_valid; \
  logic [STAT_CHUNK_W-1:0] fc_stat_data; \
  logic        cfg_rvalid; \
  logic [CFG_CHUNK_W-1:0] cfg_rdata;

`define PART_INSTANCE sccc_part u_part (.*, .test_mode(1'b0), .scan_en(1'b0), .scan_in(2'b00));

`define PART u_part

// a frame start with the step counter inside a frame, which the partition's assertion a_start_position refuses
`define START_INSIDE_FRAME (`PART.step_valid && `PART.start && `PART.u_seq.tau != `PART.u_seq.TAU_FIRST)
SV

  # the accesses of a single-port macro in the two designs. Their writes must agree; a read takes the
  # same data in both when both read one address in the same cycle, else data of its own.
  cat > "$dir/macro_pair.sv" <<'SV'
module macro_pair #(
  parameter int ADDR_W = 6
) (
  input  logic                  clk,
  input  logic [2*ADDR_W+262:0] ref_pins,
  input  logic [2*ADDR_W+262:0] mut_pins,
  input  logic [63:0]           joint,
  input  logic [63:0]           alone,
  output logic [63:0]           ref_dout,
  output logic [63:0]           mut_dout,
  output logic                  differ
);
  typedef struct packed {
    logic              men;
    logic              wen;
    logic              ren;
    logic [ADDR_W-1:0] addr;
    logic [63:0]       din;
    logic [63:0]       bm;
    logic              bist_en;
    logic              bist_men;
    logic              bist_wen;
    logic              bist_ren;
    logic [ADDR_W-1:0] bist_addr;
    logic [63:0]       bist_din;
    logic [63:0]       bist_bm;
  } pins_t;

  typedef struct packed {
    logic              write;
    logic              read;
    logic [ADDR_W-1:0] addr;
    logic [63:0]       data;
    logic [63:0]       mask;
  } access_t;

  // the macro's own selection of its BIST port
  function automatic access_t access(input pins_t pins);
    access_t result;
    result.write = pins.bist_en ? pins.bist_men && pins.bist_wen : pins.men && pins.wen;
    result.read = pins.bist_en ? pins.bist_men && pins.bist_ren : pins.men && pins.ren;
    result.addr = pins.bist_en ? pins.bist_addr : pins.addr;
    result.mask = pins.bist_en ? pins.bist_bm : pins.bm;
    result.data = (pins.bist_en ? pins.bist_din : pins.din) & result.mask;
    return result;
  endfunction

  access_t ref_access;
  access_t mut_access;

  assign ref_access = access(ref_pins);
  assign mut_access = access(mut_pins);

  always_ff @(posedge clk) begin
    if (ref_access.read) begin
      ref_dout <= joint;
    end
    if (mut_access.read) begin
      mut_dout <= (ref_access.read && ref_access.addr == mut_access.addr) ? joint : alone;
    end
  end

  assign differ = ref_access.write != mut_access.write
                  || (ref_access.write && {ref_access.addr, ref_access.mask, ref_access.data}
                                          != {mut_access.addr, mut_access.mask, mut_access.data});
endmodule
SV

  # part-14, SISO: its other outputs never differ, and the extrinsic values only after alpha_back
  # differed at one of the last three steps
  cat > "$dir/inner_check.sv" <<'SV'
module inner_check
  import sccc_part_pkg::*;
(
  input  logic               step_clk,
  input  logic               rst_n,
  input  logic [4:0]         step,
  input  logic [PRIOR_W-1:0] prior_fwd,
  input  logic [11:0]        llr_fwd,
  input  logic [PRIOR_W-1:0] prior_rev,
  input  logic [11:0]        llr_bwd,
  input  logic [STATE_W-1:0] alpha_init,
  input  logic [STATE_W-1:0] beta_init,
  input  logic [STATE_W-1:0] ref_alpha_back,
  input  logic [STATE_W-1:0] mut_alpha_back,
  output logic               violation
);
  typedef struct packed {
    logic [PRIOR_W-1:0] prior_store;
    logic [STATE_W-1:0] alpha_state;
    logic [STATE_W-1:0] alpha_end;
    logic [STATE_W-1:0] beta_end;
    logic [6:0]         ext0;
    logic [6:0]         ext1;
  } inner_out_t;

  inner_out_t ref_out;
  inner_out_t mut_out;

  sccc_part_inner u_ref (
    .step_clk, .rst_n, .step, .prior_fwd, .llr_fwd, .prior_rev, .llr_bwd, .alpha_init, .beta_init,
    .alpha_back(ref_alpha_back), .prior_store(ref_out.prior_store), .alpha_state(ref_out.alpha_state),
    .alpha_end(ref_out.alpha_end), .beta_end(ref_out.beta_end), .ext0(ref_out.ext0), .ext1(ref_out.ext1));

  sccc_part_inner u_mut (
    .step_clk, .rst_n, .step, .prior_fwd, .llr_fwd, .prior_rev, .llr_bwd, .alpha_init, .beta_init,
    .alpha_back(mut_alpha_back), .prior_store(mut_out.prior_store), .alpha_state(mut_out.alpha_state),
    .alpha_end(mut_out.alpha_end), .beta_end(mut_out.beta_end), .ext0(mut_out.ext0), .ext1(mut_out.ext1));

  logic [2:0] back_differed;

  always_ff @(posedge step_clk) begin
    back_differed <= {back_differed[1:0], ref_alpha_back != mut_alpha_back};
  end

  assign violation = {ref_out.prior_store, ref_out.alpha_state, ref_out.alpha_end, ref_out.beta_end}
                     != {mut_out.prior_store, mut_out.alpha_state, mut_out.alpha_end, mut_out.beta_end}
                     || ({ref_out.ext0, ref_out.ext1} != {mut_out.ext0, mut_out.ext1} && back_differed == 3'b000);
endmodule
SV

  # part-14, partition: the mutant's inner alpha unit on the partition's signals, with both designs'
  # reads of the inner alpha macro. Its writes agree with the RTL's and no window is written within
  # three steps of a differing alpha_back; with BIST_READ, the BIST engine takes equal read data. The
  # lemmas say where the differences can be: the read data until the next read, the read pair until
  # the next odd step, and after a reset the first steps of the lead-in, in which no window is written.
  # For BIST_READ they tie the engine's reads to BIST_EN: an engine runs only in phase 2 (RUN), with
  # BIST_EN high from the second cycle of phase 1 (ENTER).
  cat > "$dir/alpha_check.sv" <<'SV'
`include "part_env.svh"

module alpha_check
  import sccc_part_pkg::*;
(
  `PART_INPUTS,
  input  logic [63:0] joint,
  input  logic [63:0] alone,
  output logic        violation
);
  `PART_OUTPUTS
  `PART_INSTANCE

  logic [STATE_W-1:0] alpha_back;
  logic               mem_enable;
  logic               mem_write;
  logic               mem_read;
  logic [5:0]         mem_addr;
  logic [63:0]        mem_wdata;
  logic [63:0]        ref_dout;
  logic [63:0]        mut_dout;
  logic               differ;

  sccc_part_alpha_mutant u_mut_alpha (
    .step_clk(`PART.step_clk), .step_valid(`PART.step_valid), .step(`PART.step), .slot_odd(`PART.slot_odd),
    .alpha_state(`PART.inner_alpha_state), .alpha_back, .mem_enable, .mem_write, .mem_read, .mem_addr,
    .mem_wdata, .mem_rdata(mut_dout[47:0]));

  `define MEM `PART.u_inner_alpha_mem

  macro_pair #(.ADDR_W(6)) u_pair (
    .clk,
    .ref_pins({`MEM.men_held, `MEM.wen, `MEM.ren, `MEM.addr, `MEM.din, `MEM.bm, `MEM.bist_en, `MEM.bist_men_held,
               `MEM.bist_wen, `MEM.bist_ren, `MEM.bist_addr, `MEM.bist_din, `MEM.bist_bm}),
    .mut_pins({mem_enable, mem_write, mem_read, mem_addr, mem_wdata, {64{1'b1}}, `MEM.bist_en, `MEM.bist_men_held,
               `MEM.bist_wen, `MEM.bist_ren, `MEM.bist_addr, `MEM.bist_din, `MEM.bist_bm}),
    .joint, .alone, .ref_dout, .mut_dout, .differ);

  logic [2:0] back_differed;
  logic       ext_taken_differ;
  logic       read_taken_differ;

  always_ff @(posedge `PART.step_clk) begin
    back_differed <= {back_differed[1:0], alpha_back != `PART.inner_alpha_back};
    if (`PART.tag_valid[3] && back_differed != 3'b000) begin
      ext_taken_differ <= 1'b1;
    end
  end

  `define ENGINE `PART.u_bist.u_bist_inner

  always_ff @(posedge `PART.u_bist.bist_clk) begin
    if (`ENGINE.read_macro && mut_dout != ref_dout) begin
      read_taken_differ <= 1'b1;
    end
  end

  logic [13:0] lead;
  logic        lemmas;

  assign lead = `PART.u_seq.tau - `PART.u_seq.TAU_FIRST;

  assign lemmas = {`PART.u_inner_alpha.alpha_even, `PART.u_inner_alpha.last_pair}
                  == {u_mut_alpha.alpha_even, u_mut_alpha.last_pair}
                  && (mut_dout == ref_dout || `PART.step == 5'd31 || `PART.step == 5'd0 || lead == 14'd0)
`ifdef BIST_READ
                  && (!`ENGINE.read_macro || mut_dout == ref_dout)
                  && `ENGINE.read_port == `ENGINE.bist_ren
                  && (!`ENGINE.bist_ren || `ENGINE.bist_men)
                  && (!(`ENGINE.running || `ENGINE.bist_men || `ENGINE.read_port || `ENGINE.read_macro)
                      || `PART.u_bist.phase == 3'd2)
                  && (`PART.u_bist.phase != 3'd2 || `PART.bist_en)
                  && (`PART.u_bist.phase == 3'd0 || `PART.u_bist.out_of_reset == 2'b11)
                  && (!(`PART.u_bist.phase == 3'd1 && `PART.u_bist.settle >= 2'd2) || `PART.bist_en);
`else
                  && (u_mut_alpha.read_pair == `PART.u_inner_alpha.read_pair || `PART.step == 5'd0
                      || `PART.step == 5'd1 || lead <= 14'd1)
                  && (alpha_back == `PART.inner_alpha_back || lead <= 14'd1)
                  && (!back_differed[0] || lead <= 14'd2)
                  && (!back_differed[1] || lead <= 14'd3)
                  && (!back_differed[2] || lead <= 14'd4)
                  && (!(`PART.u_seq.bwd_valid || `PART.tag_valid[1] || `PART.tag_valid[2] || `PART.tag_valid[3])
                      || lead > 14'd4);
`endif

  // sequences of the interface: no step while the partition's BIST holds the macros, no macro access
  // next to a BIST_EN change (assertion a_macros_quiet), and a frame start only at rest
  logic condition;
  logic seen;

  assign condition = rst_n && ((`PART.step_valid && (`PART.u_bist.active || `PART.bist_en)) || `START_INSIDE_FRAME
                     || (`PART.bist_en != `PART.bist_en_before
                         && (`PART.macro_active || `PART.macro_active_1 || `PART.macro_active_2))
                     || ((`PART.bist_en_changed_1 || `PART.bist_en_changed_2) && `PART.macro_active));

  always_ff @(posedge clk) begin
    if (condition) begin
      seen <= 1'b1;
    end
  end

`ifdef BIST_READ
  assign violation = !seen && !condition && (read_taken_differ || !lemmas);
`else
  assign violation = !seen && !condition && (differ || ext_taken_differ || !lemmas);
`endif
endmodule
SV

  # part-90: the mutant's result unit on the partition's signals sends the same words and statistics.
  # The lemmas: a window's indices run from 31 down on consecutive steps, and the word's bits of the
  # window so far are equal.
  cat > "$dir/result_check.sv" <<'SV'
`include "part_env.svh"

module result_check
  import sccc_part_pkg::*;
(
  `PART_INPUTS,
  output logic violation
);
  `PART_OUTPUTS
  `PART_INSTANCE

  logic                    mut_hd_valid;
  logic [HD_CHUNK_W-1:0]   mut_hd_data;
  logic                    mut_stat_valid;
  logic [STAT_CHUNK_W-1:0] mut_stat_data;

  `define RESULT `PART.u_result

  sccc_part_result_mutant u_mut (
    .run_clk(`RESULT.run_clk), .step_clk(`RESULT.step_clk), .rst_n(`RESULT.rst_n), .step_valid(`RESULT.step_valid),
    .part_id(`RESULT.part_id), .out_valid(`RESULT.out_valid), .out_index(`RESULT.out_index),
    .out_slot(`RESULT.out_slot), .decision(`RESULT.decision), .magnitude(`RESULT.magnitude),
    .last_iteration(`RESULT.last_iteration), .iterations(`RESULT.iterations), .hd_valid(mut_hd_valid),
    .hd_data(mut_hd_data), .stat_valid(mut_stat_valid), .stat_data(mut_stat_data));

  logic [30:0] word_same;
  logic        lemmas;

  for (genvar b = 0; b < 31; b++) begin : g_bit
    assign word_same[b] = !`PART.tag_valid[3] || 32'(b) + 32'(`PART.tag_index[3]) > 32'd30
                          || `RESULT.word[b] == u_mut.word[b];
  end

  assign lemmas = &word_same
                  && (!`PART.tag_valid[2] || `PART.tag_index[2] == 5'd31
                      || (`PART.tag_valid[3] && `PART.tag_index[3] == 5'(`PART.tag_index[2] + 5'd1)))
                  && (!`PART.tag_valid[1] || `PART.tag_index[1] == 5'd31
                      || (`PART.tag_valid[2] && `PART.tag_index[2] == 5'(`PART.tag_index[1] + 5'd1)))
                  && (!`PART.u_seq.bwd_valid || `PART.step == 5'd0
                      || (`PART.tag_valid[1] && `PART.tag_index[1] == 5'(~`PART.step + 5'd1)));

  logic condition;
  logic seen;

  assign condition = rst_n && `START_INSIDE_FRAME;

  always_ff @(posedge clk) begin
    if (condition) begin
      seen <= 1'b1;
    end
  end

  assign violation = !seen && !condition
                     && ({hd_valid, hd_data, fc_stat_valid, fc_stat_data}
                         != {mut_hd_valid, mut_hd_data, mut_stat_valid, mut_stat_data} || !lemmas);
endmodule
SV

  # part-103: the unit with the mutant engine and the RTL unit on the same free inputs, test enable
  # low. The lemmas: every register agrees but the inner engine's busy and done, its busy is high
  # only while the RTL's is, and its done follows the RTL's. The conditions under which the lemmas
  # are not claimed are shown never to hold in the RTL (REACH): the inner and outer engines' control
  # runs in step, no engine is started while one is busy, and finished means every engine is done.
  cat > "$dir/bist_check.sv" <<'SV'
`define CONTROL(e) {e.running, e.element, e.second, e.addr, e.bist_men, e.bist_wen, e.bist_ren, e.bist_addr, \
                    e.data_bit, e.read_port, e.read_macro, e.read_check, e.expect_port, e.expect_macro, \
                    e.expect_check}
`define ENGINE(e) {`CONTROL(e), e.read_data, e.fail, e.signature}
`define SEQUENCE(u) {u.request_valid, u.request_write, u.request_addr, u.request_start, u.phase, u.settle, \
                     u.engine_start, u.engine_started, u.finished, u.cfg_rvalid, u.cfg_rdata, \
                     u.bist_en, u.out_of_reset}
`define PORTS(u) {u.cfg_rvalid, u.cfg_rdata, u.bist_en, \
                  u.llr_bist_men, u.llr_bist_wen, u.llr_bist_ren, u.llr_bist_addr, u.llr_bist_din, u.llr_bist_bm, \
                  u.inner_bist_men, u.inner_bist_wen, u.inner_bist_ren, u.inner_bist_addr, u.inner_bist_din, \
                  u.inner_bist_bm, u.outer_bist_men, u.outer_bist_wen, u.outer_bist_ren, u.outer_bist_addr, \
                  u.outer_bist_din, u.outer_bist_bm}

module bist_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic        cfg_start,
  input  logic [63:0] llr_bist_dout,
  input  logic [63:0] inner_bist_dout,
  input  logic [63:0] outer_bist_dout,
  output logic        violation
);
  sccc_part_bist u_ref (
    .clk, .rst_n, .test_enable(1'b0), .part_id, .cfg_valid, .cfg_write, .cfg_addr, .cfg_start, .cfg_rvalid(),
    .cfg_rdata(), .bist_en(), .llr_bist_men(), .llr_bist_wen(), .llr_bist_ren(), .llr_bist_addr(),
    .llr_bist_din(), .llr_bist_bm(), .llr_bist_dout, .inner_bist_men(), .inner_bist_wen(), .inner_bist_ren(),
    .inner_bist_addr(), .inner_bist_din(), .inner_bist_bm(), .inner_bist_dout, .outer_bist_men(),
    .outer_bist_wen(), .outer_bist_ren(), .outer_bist_addr(), .outer_bist_din(), .outer_bist_bm(),
    .outer_bist_dout);

  sccc_part_bist_mutant u_mut (
    .clk, .rst_n, .test_enable(1'b0), .part_id, .cfg_valid, .cfg_write, .cfg_addr, .cfg_start, .cfg_rvalid(),
    .cfg_rdata(), .bist_en(), .llr_bist_men(), .llr_bist_wen(), .llr_bist_ren(), .llr_bist_addr(),
    .llr_bist_din(), .llr_bist_bm(), .llr_bist_dout, .inner_bist_men(), .inner_bist_wen(), .inner_bist_ren(),
    .inner_bist_addr(), .inner_bist_din(), .inner_bist_bm(), .inner_bist_dout, .outer_bist_men(),
    .outer_bist_wen(), .outer_bist_ren(), .outer_bist_addr(), .outer_bist_din(), .outer_bist_bm(),
    .outer_bist_dout);

  logic condition;
  logic seen;
  logic lemmas;

  assign condition = {`CONTROL(u_ref.u_bist_inner), u_ref.u_bist_inner.busy, u_ref.u_bist_inner.done}
                     != {`CONTROL(u_ref.u_bist_outer), u_ref.u_bist_outer.busy, u_ref.u_bist_outer.done}
                     || (u_ref.engine_start && u_ref.engine_busy != 3'b000)
                     || (u_ref.finished && u_ref.engine_done != 3'b111);

  always_ff @(posedge clk) begin
    if (condition) begin
      seen <= 1'b1;
    end
  end

  assign lemmas = `SEQUENCE(u_ref) == `SEQUENCE(u_mut)
                  && {`ENGINE(u_ref.u_bist_llr), u_ref.u_bist_llr.busy, u_ref.u_bist_llr.done}
                     == {`ENGINE(u_mut.u_bist_llr), u_mut.u_bist_llr.busy, u_mut.u_bist_llr.done}
                  && {`ENGINE(u_ref.u_bist_outer), u_ref.u_bist_outer.busy, u_ref.u_bist_outer.done}
                     == {`ENGINE(u_mut.u_bist_outer), u_mut.u_bist_outer.busy, u_mut.u_bist_outer.done}
                  && `ENGINE(u_ref.u_bist_inner) == `ENGINE(u_mut.u_bist_inner)
                  && (!u_mut.u_bist_inner.busy || u_ref.u_bist_inner.busy)
                  && (!u_ref.u_bist_inner.busy || u_mut.u_bist_inner.busy || u_mut.u_bist_inner.done)
                  && (!u_ref.u_bist_inner.done || u_mut.u_bist_inner.done);

`ifdef REACH
  assign violation = condition;
`else
  assign violation = !seen && !condition && (`PORTS(u_ref) != `PORTS(u_mut) || !lemmas);
`endif
endmodule
SV

  # part-105: the mutant's start, added beside the RTL's, is equal to it wherever start is read: with
  # step_valid on clk (the active half) and on the run clock (the LLR unit), and by the sequencer at
  # every step clock edge outside reset
  cat > "$dir/start_check.sv" <<'SV'
`include "part_env.svh"

module start_check
  import sccc_part_pkg::*;
(
  `PART_INPUTS,
  output logic violation
);
  `PART_OUTPUTS
  `PART_INSTANCE

  logic       differ;
  logic [2:0] taken_differ;

  assign differ = `PART.start_mutant != `PART.start;

  always_ff @(posedge clk) begin
    if (`PART.step_valid && differ) begin
      taken_differ[0] <= 1'b1;
    end
  end

  always_ff @(posedge `PART.run_clk) begin
    if (`PART.step_valid && differ) begin
      taken_differ[1] <= 1'b1;
    end
  end

  always_ff @(posedge `PART.step_clk) begin
    if (rst_n && differ) begin
      taken_differ[2] <= 1'b1;
    end
  end

  assign violation = taken_differ != 3'b000;
endmodule
SV
}
# a copy of an RTL module under the name NAME_mutant, edited by its recipe
mutant_copy() {
  local file=$1 module=$2 out=$3
  python3 - "$file" "$module" "$out.unedited" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
renamed, count = re.subn(rf"^module {sys.argv[2]}\b", f"module {sys.argv[2]}_mutant", text, flags=re.M)
if count != 1:
    sys.exit(f"mutant_proof: module {sys.argv[2]} not found in {sys.argv[1]}")
open(sys.argv[3], "w").write(renamed)
PY
  "$edit" "$out.unedited" "$out"
  if cmp -s "$out.unedited" "$out"; then
    echo "mutant_proof: the edit changed nothing"
    exit 1
  fi
  diff "$out.unedited" "$out" >> "$work/mutant.diff" || true
  rm "$out.unedited"
}

part_model_proof() {
  mapfile -t part_sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sccc_part.json"))["files"]))')
  for file in "${part_sources[@]}" "${macro_libs[@]}"; do
    [[ -f $file ]] || { echo "mutant_proof: missing $file"; exit 1; }
  done

  rm -rf "$work" && mkdir -p "$work/model"
  work=$(realpath "$work")
  local model=$work/model
  write_part_models "$model"
  local rtl=("${part_sources[@]/#/$PWD/}")

  local status=0
  case $mutant in
    part-14)
      mutant_copy rtl/part/sccc_part_alpha.sv sccc_part_alpha "$model/alpha_mutant.sv"
      model_cuts=""
      check_model inner inner_check "" "$PWD/rtl/part/sccc_part_pkg.sv" "$PWD/rtl/part/sccc_part_acs4.sv" \
        "$PWD/rtl/part/sccc_part_inner.sv" "$model/inner_check.sv" || status=1
      # the RTL's inner alpha macro reads through the pair, and the forward state is free for both
      model_cuts="cutpoint w:u_part.inner_alpha_state
delete c:u_part.u_inner_alpha_mem.u_macro
connect -set u_part.u_inner_alpha_mem.dout u_pair.ref_dout"
      local pair=("${rtl[@]}" "$model/icg.v" "$model/macro_pair.sv" "$model/alpha_mutant.sv" "$model/alpha_check.sv")
      check_model partition alpha_check "" "${pair[@]}" || status=1
      check_model bist_read alpha_check "-D BIST_READ" "${pair[@]}" || status=1
      ;;
    part-90)
      mutant_copy rtl/part/sccc_part_result.sv sccc_part_result "$model/result_mutant.sv"
      model_cuts="cutpoint w:*u_part.decision w:*u_part.magnitude"
      check_model result result_check "" "${rtl[@]}" "$model/icg.v" "$model/result_mutant.sv" \
        "$model/result_check.sv" || status=1
      ;;
    part-103)
      mutant_copy rtl/common/sccc_bist_engine.sv sccc_bist_engine "$model/engine_mutant.sv"
      # the unit with the mutant engine in the inner alpha macro's place (in the LLR macro's for a wrong one)
      local instance=u_bist_inner
      [[ $wrong == 1 ]] && instance=u_bist_llr
      python3 - rtl/part/sccc_part_bist.sv "$model/bist_mutant.sv" "$instance" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r"^module sccc_part_bist\b", "module sccc_part_bist_mutant", text, flags=re.M)
text, wired = re.subn(rf"  sccc_bist_engine #(\([^;]*?\)) {sys.argv[3]} \(", rf"  sccc_bist_engine_mutant #\1 {sys.argv[3]} (", text)
if count != 1 or wired != 1:
    sys.exit(f"mutant_proof: the BIST unit no longer has the engine instance {sys.argv[3]}")
open(sys.argv[2], "w").write(text)
PY
      local unit=("$PWD/rtl/common/sccc_bist_engine.sv" "$PWD/rtl/common/sccc_clock_gate.sv" "$model/icg.v"
                  "$PWD/rtl/part/sccc_part_bist.sv" "$model/engine_mutant.sv" "$model/bist_mutant.sv"
                  "$model/bist_check.sv")
      model_cuts=""
      check_model conditions bist_check "-D REACH" "${unit[@]}" || status=1
      check_model outputs bist_check "" "${unit[@]}" || status=1
      ;;
    part-105)
      "$edit" rtl/part/sccc_part.sv "$model/sccc_part.sv"
      diff rtl/part/sccc_part.sv "$model/sccc_part.sv" > "$work/mutant.diff" || true
      local index
      for index in "${!rtl[@]}"; do
        [[ ${rtl[$index]} == "$PWD/rtl/part/sccc_part.sv" ]] && rtl[$index]=$model/sccc_part.sv
      done
      model_cuts=""
      check_model start start_check "" "${rtl[@]}" "$model/icg.v" "$model/start_check.sv" || status=1
      ;;
  esac

  if [[ $status -ne 0 ]]; then
    echo "mutant $mutant: not proved equivalent"
    exit 1
  fi
  echo "mutant $mutant: proved equivalent"
  exit 0
}

# reachability model for mutant 24: the RTL pair with the partitions, advance control and receivers
# around it, and an invariant over their registers that excludes the guard's condition
write_invariant() {
  local dir=$1

  cat > "$dir/packer_invariant.sv" <<'SV'
`define FC u_ref.u_frame_ctl
`define PK u_ref.u_packer
`define PART(p) g_part[p].u_part

module packer_invariant
  import sccc_part_pkg::*;
  import mutant_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        loaded,
  input  logic        input_idle,
  input  logic [3:0]  inr_rvalid,
  input  logic [4:0]  inr_rtag,
  input  logic [15:0] inr_rdata,
  input  logic [3:0]  otr_rvalid,
  input  logic [4:0]  otr_rtag,
  input  logic [10:0] otr_raddr,
  input  logic [15:0] otr_rdata,
  input  logic [3:0]  nii_in_valid,
  input  logic [NII_CHUNK_W-1:0] nii_in_data,
  input  logic [3:0]  cfg_valid,
  input  logic [CFG_CHUNK_W-1:0] cfg_data,
  input  logic [3:0]  llrw_valid,
  input  logic [LLRW_CHUNK_W-1:0] llrw_data,
  input  pair_in_t    free,
  output logic [51:0] hold,
  output logic [2:0]  reach,
  output logic        guard_hit
);
  localparam int FIRST = -20;

  logic      core_rst_n;
  logic      run_clk;
  pair_in_t  in;
  pair_out_t ref_out;
  logic      sync_rst_n;

  // the core reset is released on a falling edge. Released on the rising edge, it would let the flop model
  // take values sampled under reset, which the reset removal check rules out in the layout.
  sccc_reset_sync u_core_reset (.clk, .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(sync_rst_n));

  always_ff @(negedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  sccc_clock_gate u_run_gate (.clk, .enable(ref_out.run || !core_rst_n), .test_enable(1'b0), .gclk(run_clk));

  logic [3:0]                   hd_valid;
  logic [3:0][HD_CHUNK_W-1:0]   hd_data;
  logic [3:0]                   fc_stat_valid;
  logic [3:0][STAT_CHUNK_W-1:0] fc_stat_data;

  for (genvar p = 0; p < 4; p++) begin : g_part
    sccc_part u_part (
      .clk, .rst_n(core_rst_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(2'b00), .scan_out(),
      .part_id(2'(p)), .llrw_valid(llrw_valid[p]), .llrw_ready(), .llrw_data,
      .inr_valid(), .inr_addr(), .inr_tag(), .inr_rvalid(inr_rvalid[p]), .inr_rtag, .inr_rdata,
      .inw_valid(), .inw_addr(), .inw_data(),
      .otr_valid(), .otr_step(), .otr_rvalid(otr_rvalid[p]), .otr_rtag, .otr_raddr, .otr_rdata,
      .otw_valid(), .otw_addr(), .otw_data(),
      .nii_valid(), .nii_data(), .nii_in_valid(nii_in_valid[p]), .nii_in_data,
      .hd_valid(hd_valid[p]), .hd_data(hd_data[p]), .fc_run(ref_out.run_early), .fc_adv(ref_out.fc_adv),
      .fc_start(ref_out.fc_start), .fc_parity(ref_out.fc_parity), .fc_final(ref_out.fc_final),
      .fc_stat_valid(fc_stat_valid[p]), .fc_stat_data(fc_stat_data[p]), .cfg_valid(cfg_valid[p]), .cfg_data,
      .cfg_rvalid(), .cfg_rdata());
  end

  logic adv;
  logic queues_idle;

  sccc_adv_ctl u_adv_ctl (
    .clk, .rst_n(core_rst_n), .run(ref_out.run), .frame_active(ref_out.frame_active), .tau(ref_out.tau),
    .fwd_last_step(ref_out.fwd_last_step), .adv, .queues_idle);

  logic [3:0]                  word_valid;
  logic [3:0][HD_WORD_W-1:0]   word;
  logic [3:0]                  stat_valid;
  logic [3:0][STAT_WORD_W-1:0] stat_word;

  for (genvar p = 0; p < 4; p++) begin : g_link
    sccc_deserializer #(.WORD_W(HD_WORD_W), .CHUNK_W(HD_CHUNK_W)) u_hd_receiver (
      .clk(run_clk), .rst_n(core_rst_n), .enable(1'b1), .valid(hd_valid[p]), .data(hd_data[p]),
      .word_valid(word_valid[p]), .word(word[p]));
    sccc_deserializer #(.WORD_W(STAT_WORD_W), .CHUNK_W(STAT_CHUNK_W)) u_stat_receiver (
      .clk(run_clk), .rst_n(core_rst_n), .enable(1'b1), .valid(fc_stat_valid[p]), .data(fc_stat_data[p]),
      .word_valid(stat_valid[p]), .word(stat_word[p]));
  end

  // free inputs, except that the LLR input is idle only without a loaded frame and max_iter holds 1 to 8,
  // as the register file clamps it
  always_comb begin
    in = free;
    in.word_valid = word_valid;
    in.stat_valid = stat_valid;
    in.frame_loaded = loaded;
    in.llr_idle = input_idle && !loaded;
    in.adv = adv;
    in.queues_idle = queues_idle;
    if (free.max_iter == 4'd0) begin
      in.max_iter = 4'd1;
    end else if (free.max_iter > 4'd8) begin
      in.max_iter = 4'd8;
    end
    for (int p = 0; p < 4; p++) begin
      in.word_window[p] = word[p][5:0];
      in.word_data[p] = word[p][37:6];
      in.stat_min[p] = stat_word[p][7:0];
      in.stat_sum[p] = stat_word[p][24:8];
    end
  end

  frame_pair u_ref (.clk, .rst_n(core_rst_n), .in, .out(ref_out));

  // history
  logic       settled;
  logic       verdict_seen;
  logic       land1;
  logic       land2;
  logic [3:0] fill1;
  logic [3:0] fill2;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settled <= 1'b0;
      verdict_seen <= 1'b0;
      land1 <= 1'b0;
      land2 <= 1'b0;
      fill1 <= '0;
      fill2 <= '0;
    end else begin
      settled <= 1'b1;
      if (`FC.run) begin
        verdict_seen <= `FC.verdict_valid;
      end
      land1 <= `PK.slot_set != '0;
      land2 <= land1;
      fill1 <= `PK.occupancy;
      fill2 <= fill1;
    end
  end

  // stage of a word in flight, in run cycles after its load
  function automatic int age(input logic ser_valid, input logic [2:0] ser_left, input logic des_valid,
                             input logic [2:0] des_count, input logic in_valid, input logic verdict);
    if (ser_valid) begin
      return 5 - int'(ser_left);
    end else if (des_valid) begin
      return 6;
    end else if (in_valid) begin
      return 7;
    end else if (verdict) begin
      return 8;
    end
    return 0;
  endfunction

  function automatic logic stage_ok(input int a, input logic ser_valid, input logic [2:0] ser_left,
                                    input logic des_valid, input logic [2:0] des_count, input logic in_valid,
                                    input logic verdict);
    logic [9:0] want;
    case (a)
      0: want = {1'b0, 3'd0, 1'b0, 3'd0, 1'b0, 1'b0};
      1: want = {1'b1, 3'd4, 1'b0, 3'd0, 1'b0, 1'b0};
      2: want = {1'b1, 3'd3, 1'b1, 3'd0, 1'b0, 1'b0};
      3: want = {1'b1, 3'd2, 1'b1, 3'd1, 1'b0, 1'b0};
      4: want = {1'b1, 3'd1, 1'b1, 3'd2, 1'b0, 1'b0};
      5: want = {1'b1, 3'd0, 1'b1, 3'd3, 1'b0, 1'b0};
      6: want = {1'b0, 3'd0, 1'b1, 3'd4, 1'b0, 1'b0};
      7: want = {1'b0, 3'd0, 1'b0, 3'd0, 1'b1, 1'b0};
      8: want = {1'b0, 3'd0, 1'b0, 3'd0, 1'b0, 1'b1};
      default: want = '1;
    endcase
    return want == {ser_valid, ser_left, des_valid, des_count, in_valid, verdict};
  endfunction

  function automatic logic back_valid(input int x, input logic seen, input int count);
    return x >= 32 && (!seen || (x / 32 - 1) / 16 < count);
  endfunction

  // invariant
  int   ft, pt, pend, d, last, ns, v, sa, ha, nb, b0, work, wexp, fill, fm, it, si, fcnt;
  logic same, wrapped, rest, in_frame, stat_now, stat_old, hd_now, hd_old, sl, padv, fs, sf;
  logic [7:0] ring;
  logic [7:0] mask;
  logic [47:0] core_hold;

  always_comb begin
    core_hold = '1;

    ft = int'(`FC.tau);
    pt = int'($signed(`PART(0).u_seq.tau));
    padv = `PART(0).adv;
    pend = int'(`FC.fc_adv) + int'(padv);
    d = ft - pend;
    fs = `PART(0).u_seq.final_seen;
    fcnt = int'(`PART(0).u_seq.final_count);
    last = fcnt * 512 + 34;
    fm = int'(`FC.frame_max);
    it = int'(`FC.iterations);
    si = int'(`FC.stats_iteration);
    sf = `FC.stats_final;
    sl = `FC.stats_load;
    same = d >= FIRST;
    wrapped = !same;
    rest = same && pt == FIRST;
    in_frame = same && pt > FIRST;

    sa = age(`PART(0).u_result.u_stat_sender.valid, `PART(0).u_result.u_stat_sender.left,
             g_link[0].u_stat_receiver.valid_in, g_link[0].u_stat_receiver.count, `FC.stat_in_valid,
             `FC.verdict_valid);
    ha = age(`PART(0).u_result.u_hd_sender.valid, `PART(0).u_result.u_hd_sender.left,
             g_link[0].u_hd_receiver.valid_in, g_link[0].u_hd_receiver.count, 1'b0, 1'b0);
    ns = (in_frame && pt >= 547) ? (pt - 35) / 512 : 0;
    stat_now = sa != 0 && in_frame && ns >= 1 && pt % 512 >= 35 && pt % 512 <= 34 + sa;
    stat_old = sa != 0 && same && pt <= FIRST - 1 + sa;
    v = ns - int'(stat_now);
    b0 = (fcnt - 1) * 512 + 66;
    nb = (fs && !rest && pt > b0) ? (pt - b0 - 1) / 32 + 1 : 0;
    hd_now = ha != 0 && fs && in_frame && pt > b0 && (pt - 3) % 32 < ha;
    hd_old = ha != 0 && same && pt <= FIRST - 1 + ha;
    wexp = hd_old ? 15 : nb - 1;
    work = wrapped ? ((pt == last && padv) ? 7 : 8) : (ha != 0 ? 7 - ha : 0);
    fill = int'(`PK.occupancy);
    mask = 8'((9'd1 << fill) - 9'd1);
    ring = 8'(({mask, mask} << `PK.next_window[2:0]) >> 8);

    // reset and run
    core_hold[0] = settled || (!`PART(0).run && !padv && !`FC.fc_adv && !`FC.active && ft == FIRST && pt == FIRST
                          && sa == 0 && ha == 0 && fill == 0 && `PK.next_window == '0 && `FC.bist_state == 4'd0
                          && !verdict_seen && !land1 && !land2 && si == 1 && fm == 8 && !sf && !sl
                          && `FC.stats_max == 4'd8);
    core_hold[1] = !settled || `PART(0).run == `FC.run;

    // step order between frame control and the partitions
    core_hold[2] = `FC.active || ft == FIRST;
    core_hold[3] = !`FC.active || (ft > FIRST && ft <= it * 512 + 34);
    core_hold[4] = !`FC.fc_start || (`FC.fc_adv && ft == FIRST + 1);
    core_hold[5] = !(`FC.fc_adv && ft == FIRST + 1) || `FC.fc_start;
    core_hold[6] = !`PART(0).start || (padv && pt == FIRST);
    core_hold[7] = !(padv && pt == FIRST) || `PART(0).start;
    core_hold[8] = same ? pt == d : (fs && pt == last + d + 21);
    core_hold[9] = !in_frame || `FC.active;
    core_hold[10] = fm >= 1 && fm <= 8 && it >= 1 && it <= fm && si >= 1 && si <= 8;

    // window tags of the output pipeline
    for (int i = 1; i <= 3; i++) begin
      if (pt - i < FIRST) begin
        core_hold[10 + i] = !`PART(0).tag_valid[i];
      end else begin
        core_hold[10 + i] = `PART(0).tag_valid[i] == back_valid(pt - i, fs, fcnt);
      end
    end

    // statistics
    core_hold[14] = stage_ok(sa, `PART(0).u_result.u_stat_sender.valid, `PART(0).u_result.u_stat_sender.left,
                        g_link[0].u_stat_receiver.valid_in, g_link[0].u_stat_receiver.count, `FC.stat_in_valid,
                        `FC.verdict_valid);
    core_hold[15] = sa == 0 || stat_now || stat_old;
    core_hold[16] = !wrapped || (fs && si == fcnt && fcnt >= 1 && fcnt <= 8 && sf && sa == 0 && ha == 0);
    core_hold[17] = !stat_old || sf;
    core_hold[18] = !same || stat_old || si == v + 1;
    core_hold[19] = !(same && !stat_old && !sl && v == 0 && `FC.active) || (sf == (fm == 1) && int'(`FC.stats_max) == fm);
    core_hold[20] = !(in_frame && v >= 1) || (int'(`FC.stats_max) == fm && sf == `FC.fc_final);
    core_hold[21] = !((wrapped || (same && v == 0)) && `FC.active) || (it == fm && `FC.fc_final == (fm == 1));
    core_hold[22] = !(in_frame && v >= 1) || (sf ? it == v + 1 : (it == fm && v + 1 < fm && !fs));
    core_hold[23] = !in_frame || fs == ((v == 0) ? (fm == 1) : (sf && pt > ns * 512 + 64));
    core_hold[24] = !(in_frame && fs) || fcnt == ns + 1;
    core_hold[25] = (verdict_seen && si != 1) || `FC.fc_start || `PART(0).final_iteration == `FC.fc_final;
    core_hold[26] = !verdict_seen || (sa == 0 && (si == 1 ? (same && pt <= FIRST + 8)
                                                      : (in_frame && ns >= 1 && pt % 512 >= 35 && pt % 512 <= 43)));

    // verdict settings, taken from the frame once the verdict before is final
    core_hold[27] = sl || int'(`FC.stats_max) == fm;
    core_hold[28] = !(same && !stat_old && !`FC.active) || !sf;
    core_hold[29] = !sl || (`FC.active && (wrapped || (same && pt <= FIRST + 8)));
    core_hold[30] = !(sl && same && !stat_old) || (!sf && si == 1);
    core_hold[31] = !((`FC.active && (wrapped || stat_old)) || `FC.fc_start) || sl;

    // decision words
    core_hold[32] = stage_ok(ha, `PART(0).u_result.u_hd_sender.valid, `PART(0).u_result.u_hd_sender.left,
                        g_link[0].u_hd_receiver.valid_in, g_link[0].u_hd_receiver.count, 1'b0, 1'b0);
    core_hold[33] = ha == 0 || hd_now || hd_old;
    core_hold[34] = 6'(`PK.next_window + 6'(fill) - 6'(4 * (nb - int'(ha != 0)))) == 6'd0;
    core_hold[35] = `PK.slot_valid == ring && fill <= 8;
    core_hold[36] = (land1 || fill <= int'(fill1)) && (land2 || fill1 <= fill2);
    core_hold[37] = `FC.run_early == (fill1 <= 4'd4) && `FC.run == (fill2 <= 4'd4);
    core_hold[38] = ha == 0 || (!land1 && !land2);
    core_hold[39] = !land1 || (ha == 0 && ((pt >= 0 && pt % 32 >= 3 && pt % 32 <= 9) || (same && pt <= FIRST + 6)));
    core_hold[40] = !land2 || (ha == 0 && ((pt >= 0 && pt % 32 >= 3 && pt % 32 <= 10) || (same && pt <= FIRST + 7)));
    core_hold[41] = fill == 0 || `PK.dec_tvalid || land1;

    // self-test sequence
    core_hold[42] = `FC.bist_state <= 4'd11;
    core_hold[43] = `FC.bist_state <= 4'd1 || `FC.bist_state == 4'd10 || !`FC.active;
    core_hold[44] = `FC.bist_state != 4'd2 || work <= int'(`FC.bist_timer);
    core_hold[45] = `FC.bist_state <= 4'd2 || `FC.bist_state >= 4'd10 || (work == 0 && !land1);
    core_hold[46] = !`FC.bist_clear || `FC.bist_state == 4'd9;

    // partitions in step
    core_hold[47] = `PART(1).run == `PART(0).run && `PART(2).run == `PART(0).run && `PART(3).run == `PART(0).run;
  end

  // words in flight carry window {w, p} in their first chunk
  for (genvar p = 0; p < 4; p++) begin : g_lane
    logic same_state;
    logic window_ok;
    logic [5:0] window;

    assign same_state = `PART(p).adv == `PART(0).adv && `PART(p).start == `PART(0).start
                        && `PART(p).final_iteration == `PART(0).final_iteration
                        && `PART(p).u_seq.tau == `PART(0).u_seq.tau
                        && `PART(p).u_seq.final_seen == `PART(0).u_seq.final_seen
                        && `PART(p).u_seq.final_count == `PART(0).u_seq.final_count
                        && `PART(p).tag_valid[1] == `PART(0).tag_valid[1]
                        && `PART(p).tag_valid[2] == `PART(0).tag_valid[2]
                        && `PART(p).tag_valid[3] == `PART(0).tag_valid[3]
                        && `PART(p).u_result.u_hd_sender.valid == `PART(0).u_result.u_hd_sender.valid
                        && `PART(p).u_result.u_hd_sender.left == `PART(0).u_result.u_hd_sender.left
                        && `PART(p).u_result.u_stat_sender.valid == `PART(0).u_result.u_stat_sender.valid
                        && `PART(p).u_result.u_stat_sender.left == `PART(0).u_result.u_stat_sender.left
                        && g_link[p].u_hd_receiver.valid_in == g_link[0].u_hd_receiver.valid_in
                        && g_link[p].u_hd_receiver.count == g_link[0].u_hd_receiver.count
                        && g_link[p].u_stat_receiver.valid_in == g_link[0].u_stat_receiver.valid_in
                        && g_link[p].u_stat_receiver.count == g_link[0].u_stat_receiver.count;

    assign window = {4'(wexp), 2'(p)};

    logic tag_ok;

    always_comb begin
      tag_ok = 1'b1;
      for (int i = 1; i <= 3; i++) begin
        if (`PART(p).tag_valid[i]) begin
          tag_ok &= `PART(p).tag_index[i] == ~5'(pt - i) && `PART(p).tag_slot[i] == 8'((pt - i) / 32 - 1);
        end
      end
    end

    always_comb begin
      case (ha)
        1: window_ok = `PART(p).u_result.u_hd_sender.data[5:0] == window;
        2: window_ok = g_link[p].u_hd_receiver.data_in[5:0] == window;
        3: window_ok = g_link[p].u_hd_receiver.head[29:24] == window;
        4: window_ok = g_link[p].u_hd_receiver.head[21:16] == window;
        5: window_ok = g_link[p].u_hd_receiver.head[13:8] == window;
        6: window_ok = g_link[p].u_hd_receiver.head[5:0] == window;
        default: window_ok = 1'b1;
      endcase
    end
  end

  assign hold = {g_lane[3].window_ok && g_lane[3].same_state && g_lane[3].tag_ok,
                 g_lane[2].window_ok && g_lane[2].same_state && g_lane[2].tag_ok,
                 g_lane[1].window_ok && g_lane[1].same_state && g_lane[1].tag_ok,
                 g_lane[0].window_ok && g_lane[0].tag_ok, core_hold};

  assign guard_hit = `CONDITION;

  assign reach = {`FC.bist_state == 4'd3 && `FC.stats_idle && `PK.slot_valid != '0, `PK.slot_valid != '0,
                  `FC.bist_state == 4'd3};

endmodule
SV

  # one named assertion per clause, so that a failure names it
  {
    cat <<'SV'
module invariant_check (
  input          clk,
  input          rst_n,
  input          loaded,
  input          input_idle,
  input  [3:0]   inr_rvalid,
  input  [4:0]   inr_rtag,
  input  [15:0]  inr_rdata,
  input  [3:0]   otr_rvalid,
  input  [4:0]   otr_rtag,
  input  [10:0]  otr_raddr,
  input  [15:0]  otr_rdata,
  input  [3:0]   nii_in_valid,
  input  [11:0]  nii_in_data,
  input  [3:0]   cfg_valid,
  input  [7:0]   cfg_data,
  input  [3:0]   llrw_valid,
  input  [27:0]  llrw_data,
  input  [309:0] free
);
  wire [51:0] hold;
  wire        guard_hit;

  packer_invariant dut (.clk(clk), .rst_n(rst_n), .loaded(loaded), .input_idle(input_idle), .inr_rvalid(inr_rvalid),
    .inr_rtag(inr_rtag), .inr_rdata(inr_rdata), .otr_rvalid(otr_rvalid), .otr_rtag(otr_rtag), .otr_raddr(otr_raddr),
    .otr_rdata(otr_rdata), .nii_in_valid(nii_in_valid), .nii_in_data(nii_in_data), .cfg_valid(cfg_valid),
    .cfg_data(cfg_data), .llrw_valid(llrw_valid), .llrw_data(llrw_data), .free(free), .hold(hold), .reach(),
    .guard_hit(guard_hit));

`ifdef IMPLY
  always @* begin
    invariant: assume (&hold);
    guard: assert (!guard_hit);
  end
`else
  always @* if ($initstate) assume (!rst_n);

  always @* begin
SV
    local clause
    for ((clause = 0; clause < 52; clause++)); do
      echo "    clause_$clause: assert (hold[$clause]);"
    done
    printf '  end\n`endif\nendmodule\n'
  } > "$dir/invariant_check.sv"

  cat > "$dir/packer_witness.sv" <<'SV'
module packer_witness
  import mutant_model_pkg::*;
(
  input  logic        clk,
  output logic [51:0] hold,
  output logic [2:0]  reach,
  output logic        guard_hit
);
  logic [3:0] cycle = '0;
  logic       started = 1'b0;
  logic       requested = 1'b0;
  logic [3:0] waited = '0;
  logic       stalled;
  pair_in_t   free;

  // one frame of one iteration with self-test requested while it runs. The last three decision words wait
  // at the output until B_EMPTY has lasted 15 cycles.
  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
    if (u_inv.u_ref.u_frame_ctl.start_now && u_inv.u_ref.u_frame_ctl.run) begin
      started <= 1'b1;
    end
    if (started) begin
      requested <= 1'b1;
    end
    if (u_inv.u_ref.u_frame_ctl.bist_state == 4'd3 && waited != 4'd15) begin
      waited <= waited + 4'd1;
    end
  end

  assign stalled = u_inv.u_ref.u_packer.next_window >= 6'd61 && waited != 4'd15;

  always_comb begin
    free = '0;
    free.max_iter = 4'd1;
    free.dec_tready = !stalled;
    free.bist_request = started && !requested;
    free.bank_bist_done = '1;
  end

  packer_invariant u_inv (
    .clk, .rst_n(cycle > 4'd3), .loaded(!started), .input_idle(started), .inr_rvalid('0), .inr_rtag('0),
    .inr_rdata('0), .otr_rvalid('0), .otr_rtag('0), .otr_raddr('0), .otr_rdata('0), .nii_in_valid('0),
    .nii_in_data('0), .cfg_valid('0), .cfg_data('0), .llrw_valid('0), .llrw_data('0), .free, .hold, .reach,
    .guard_hit);
endmodule
SV

  {
    cat <<'SV'
module witness_check (input clk);
  wire [51:0] hold;
  wire [2:0]  reach;
  wire        guard_hit;
  reg  [2:0]  seen = 3'd0;
  reg  [11:0] cycle = 12'd0;

  packer_witness u_witness (.clk(clk), .hold(hold), .reach(reach), .guard_hit(guard_hit));

  always @(posedge clk) begin
    seen <= seen | reach;
    cycle <= cycle + 12'd1;
  end

  always @* begin
    guard: assert (!guard_hit);
    if (cycle == 12'd1190) reached: assert (&seen);
SV
    local clause
    for ((clause = 0; clause < 52; clause++)); do
      echo "    clause_$clause: assert (hold[$clause]);"
    done
    printf '  end\nendmodule\n'
  } > "$dir/witness_check.sv"
}

# one job in the model folder once fewer than $threads run, judged later by its .ok file and log
start_job() {
  local name=$1
  shift
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n || true
  done
  (cd "$work/model" && timeout "$model_budget" "$@" > "$name.log" 2>&1 && touch "$name.ok") &
}

passed() {
  [[ -e $work/model/$1.ok ]] && grep -q "Status: PASSED" "$work/model/$1.log"
}

# the invariant holds from reset (base case) and after every step from a state where it holds
# (induction), and no state where it holds meets the guard's condition (implication). A directed
# simulation of the model, with the macro outputs at zero, must reach B_EMPTY, valid slots, and both
# with the statistics idle, and keep every clause on the way.
invariant_proof() {
  local dir=$work/model
  local tool
  for tool in yosys yosys-smtbmc yices-smt2; do
    command -v "$tool" > /dev/null || { echo "mutant_proof: missing $tool"; return 1; }
  done
  write_invariant "$dir"

  local files=("${model_sources[@]/#/$PWD/}" "$dir/icg.v" "$dir/model_pkg.sv" "$dir/frame_pair.sv"
               "$dir/packer_invariant.sv")
  local slang="read_slang --single-unit --ignore-timing --ignore-assertions -D CONDITION=$condition -I$PWD/rtl/part"
  local name define
  for name in invariant implication; do
    define=""
    [[ $name == implication ]] && define="-D IMPLY"
    cat > "$dir/$name.ys" <<YS
read_liberty -lib ${macro_libs[*]}
$slang --top packer_invariant ${files[*]}
read_verilog -formal $define invariant_check.sv
hierarchy -top invariant_check
proc
flatten
cutpoint w:*u_part.decision w:*u_part.magnitude
delete t:RM_IHPSG13*
memory_map
setundef -undriven -anyseq
clk2fflogic
setundef -undriven -anyseq
opt -fast
opt_clean
write_smt2 -wires $name.smt2
YS
  done
  cat > "$dir/witness.ys" <<YS
read_liberty -lib ${macro_libs[*]}
$slang --top packer_witness ${files[*]} $dir/packer_witness.sv
read_verilog -formal witness_check.sv
hierarchy -top witness_check
proc
flatten
chformal -lower
delete t:RM_IHPSG13*
memory_map
setundef -undriven -zero
opt -fast
sim -clock clk -n 1200 -zinit -assert
YS

  # both models first, the simulation alongside
  local builds=()
  for name in invariant implication; do
    start_job "$name.build" yosys "$name.ys"
    builds+=($!)
  done
  start_job witness yosys witness.ys
  local pid
  for pid in "${builds[@]}"; do
    while kill -0 "$pid" 2> /dev/null; do
      wait -n || true
    done
  done
  start_job base yosys-smtbmc -s yices -t 12 invariant.smt2
  start_job induction yosys-smtbmc -s yices -i -t 3 --dump-vcd induction.vcd invariant.smt2
  start_job implication yosys-smtbmc -s yices -i -t 0 implication.smt2
  wait

  local status=0
  for name in invariant implication; do
    if [[ ! -e $dir/$name.build.ok ]]; then
      grep -h "ERROR" "$dir/$name.build.log" | head -n 5 || true
      echo "mutant $mutant: the $name model could not be built"
      status=1
    fi
  done
  if passed base; then
    echo "mutant $mutant: invariant holds in the first 12 steps from reset"
  else
    grep -h "Assert failed\|Status" "$dir/base.log" | tail -n 2 || true
    echo "mutant $mutant: invariant base case not proved"
    status=1
  fi
  if passed induction; then
    echo "mutant $mutant: invariant proved inductive"
  else
    grep -h "Assert failed\|Status" "$dir/induction.log" | tail -n 3 || true
    echo "mutant $mutant: invariant not proved inductive"
    status=1
  fi
  if passed implication; then
    echo "mutant $mutant: invariant excludes the guard condition"
  else
    grep -h "Assert failed\|Status" "$dir/implication.log" | tail -n 2 || true
    echo "mutant $mutant: invariant not proved to exclude the guard condition"
    status=1
  fi
  if [[ -e $dir/witness.ok ]]; then
    echo "mutant $mutant: simulation reached B_EMPTY, valid slots and both with the statistics idle"
  else
    grep -o "ERROR: .*" "$dir/witness.log" | head -n 3 || true
    echo "mutant $mutant: simulation did not reach the states or broke a clause"
    status=1
  fi
  return $status
}

model_proof() {
  for file in "${model_sources[@]}"; do
    [[ -f $file ]] || { echo "mutant_proof: missing $file"; exit 1; }
  done
  for file in "${macro_libs[@]}"; do
    [[ -f $file ]] || { echo "mutant_proof: missing $file"; exit 1; }
  done

  rm -rf "$work" && mkdir -p "$work/model"
  work=$(realpath "$work")

  # the packer and frame control as they are and as mutant copies
  local module
  for module in sccc_packer sccc_frame_ctl; do
    sed "s/^module $module (/module ${module}_mutant (/" "rtl/top/$module.sv" > "$work/model/${module}_mutant.sv"
  done
  local copy=$work/model/$(basename "$edited" .sv)_mutant.sv
  cp "$copy" "$work/model/unedited.sv"
  "$edit" "$work/model/unedited.sv" "$copy"
  if cmp -s "$work/model/unedited.sv" "$copy"; then
    echo "mutant_proof: the edit changed nothing"
    exit 1
  fi
  diff "$work/model/unedited.sv" "$copy" > "$work/mutant.diff" || true
  rm "$work/model/unedited.sv"

  write_models "$work/model"
  local model=$work/model
  local pair=("${model_sources[@]/#/$PWD/}" "$model/icg.v" "$model/model_pkg.sv" "$model/sccc_packer_mutant.sv"
              "$model/sccc_frame_ctl_mutant.sv" "$model/frame_pair.sv" "$model/frame_pair_mutant.sv")

  local status=0
  local check
  for check in "${checks[@]}"; do
    case $check in
      guard)    check_model guard guard_check "-D CONDITION=$condition" "${pair[@]}" "$model/guard_check.sv" || status=1 ;;
      freeze)   check_model freeze freeze_check "" "${pair[@]}" "$model/freeze_check.sv" || status=1 ;;
      senders)  check_model senders sender_check "" "${pair[@]}" "$model/sender_check.sv" || status=1 ;;
      events)   check_model events event_check "" "${pair[@]}" "$model/event_check.sv" || status=1 ;;
      invariant) invariant_proof || status=1 ;;
    esac
  done

  if [[ $status -ne 0 ]]; then
    echo "mutant $mutant: not proved equivalent"
    exit 1
  fi
  echo "mutant $mutant: proved equivalent"
  exit 0
}

engine=eqcheck
libs=("$lib")
synth_options=()
golden_x=free
case $mutant in
  109)
    top=engine_sync_top
    edited=rtl/common/sccc_bist_engine.sv
    sources=(rtl/common/sccc_bist_engine.sv rtl/common/sccc_reset_sync.sv)
    # the bank engine as the top instantiates it: behind the core reset
    # synchronizer on the same clock, outside scan
    wrapper='module engine_sync_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [31:0] signature,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [15:0] bist_din,
  output logic [15:0] bist_bm,
  input  logic [15:0] bist_dout
);
  logic core_rst_n;
  sccc_reset_sync u_core_reset (.clk(clk), .rst_n_in(rst_n), .test_mode(test_mode), .rst_n_out(core_rst_n));
  sccc_bist_engine #(.ADDR_W(9), .DATA_W(16)) u_engine (.rst_n(core_rst_n), .*);
endmodule'
    constants='{test_mode: 0}'
    claim="mode: reset
reset: {rst_n: 0}
reset_cycles: 2"
    ;;
  part-15|part-28)
    # the partition in the functional and BIST modes; the netlist keeps the registers by name and
    # its hints guide the search
    top=sccc_part
    edited=rtl/part/sccc_part.sv
    [[ $mutant == part-15 ]] && edited=rtl/common/sccc_sram_1p_256x64.sv
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/sccc_part.json"))["files"]))')
    wrapper=""
    libs=("$lib" "${macro_libs[0]}" "${macro_libs[1]}")
    synth_options=(--registers keep --hints in/hints)
    constants='{scan_en: 0, test_mode: 0}'
    golden_x=findings
    claim="mode: replace
hints: ['in/hints']"
    ;;
  part-14|part-90|part-103|part-105)
    engine=part_model
    ;;
  24)
    engine=model
    edited=rtl/top/sccc_packer.sv
    checks=(guard invariant)
    # bist_state 3 is B_EMPTY, the only state that reads the packer's empty flag
    condition="(u_ref.u_frame_ctl.bist_state==4'd3&&u_ref.u_frame_ctl.stats_idle&&u_ref.u_packer.slot_valid!=8'd0&&!u_ref.u_packer.dec_tvalid)"
    ;;
  93)
    engine=model
    edited=rtl/top/sccc_frame_ctl.sv
    checks=(guard freeze senders events)
    condition="(u_ref.u_frame_ctl.stat_in_valid&&!u_ref.u_frame_ctl.run)"
    ;;
  *)
    echo "mutant_proof: no recipe for mutant $mutant"
    exit 1
    ;;
esac

if [[ $engine == model ]]; then
  mapfile -t model_sources < <(python3 -c 'import json; print("\n".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("/sccc_top.sv")))')
  model_proof
fi
[[ $engine == part_model ]] && part_model_proof

for file in "${sources[@]}" "${libs[@]}" "$lef"; do
  [[ -f $file ]] || { echo "mutant_proof: missing $file"; exit 1; }
done

rm -rf "$work" && mkdir -p "$work/rtl" "$work/mutant" "$work/synth" "$work/check/in"
work=$(realpath "$work")

# reference and mutant sources
cp "${sources[@]}" "$work/rtl/"
cp "${sources[@]}" "$work/mutant/"
if [[ -n $wrapper ]]; then
  printf '%s\n' "$wrapper" > "$work/rtl/$top.sv"
  cp "$work/rtl/$top.sv" "$work/mutant/"
fi
"$edit" "$edited" "$work/mutant/$(basename "$edited")"
if cmp -s "$edited" "$work/mutant/$(basename "$edited")"; then
  echo "mutant_proof: the edit changed nothing"
  exit 1
fi
diff "$edited" "$work/mutant/$(basename "$edited")" > "$work/mutant.diff" || true

rtl_files=()
mutant_files=()
for file in "${sources[@]}"; do
  rtl_files+=("$work/rtl/$(basename "$file")")
  mutant_files+=("$work/mutant/$(basename "$file")")
done
if [[ -n $wrapper ]]; then
  rtl_files+=("$work/rtl/$top.sv")
  mutant_files+=("$work/mutant/$top.sv")
fi
lib_options=()
for file in "${libs[@]}"; do
  lib_options+=(--lib "$file")
done

# mutant netlist
echo "create_clock -name clk -period 8.333 [get_ports clk]" > "$work/synth/clk.sdc"
(cd "$work/check" && gatesyn --top "$top" "${lib_options[@]}" --lef "$lef" --sdc "$work/synth/clk.sdc" \
  --same-polarity "${synth_options[@]}" --threads "$threads" -o in/net.v "${mutant_files[@]}") \
  > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; echo "mutant_proof: synthesis failed"; exit 1; }

# reference of the unedited RTL
gatesyn ref --top "$top" "${lib_options[@]}" --no-translate-off --threads "$threads" \
  -o "$work/check/in/ref.v" --findings "$work/check/in/ref.found" "${rtl_files[@]}" \
  > "$work/check/ref.log" 2>&1 || { tail -20 "$work/check/ref.log"; echo "mutant_proof: no reference"; exit 1; }

# an x of the reference must be matched whatever it holds, or where the recipe asks, only if the
# findings name none. A job key that the hints ask for is added.
if [[ $golden_x == findings ]]; then
  golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/check/in/ref.found"; then
    golden_x=dont_care
  fi
fi
if [[ -f $work/check/in/hints/hints.lec ]]; then
  while read -r key; do
    claim+=$'\n'"$key"
  done < <(sed -n 's/^# the job needs //p' "$work/check/in/hints/hints.lec")
fi
liberty=$(printf "'%s', " "${libs[@]}")
cat > "$work/check/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
$claim
constants: $constants
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work/check"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' run.log | tail -n 1 || true)
echo "mutant $mutant: ${verdict:-no verdict}"
if [[ $status -ne 0 ]] || [[ $verdict != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  tail -n 5 run.log
  echo "mutant $mutant: not proved equivalent (exit $status)"
  exit 1
fi
echo "mutant $mutant: proved equivalent"
