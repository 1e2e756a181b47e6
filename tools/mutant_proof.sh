#!/usr/bin/env bash
# equivalence of a sign-off mutant with the RTL: tools/mutant_proof.sh MUTANT WORKDIR
set -euo pipefail

cd "$(dirname "$0")/.."
mutant=${1:?mutant number}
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

# models for mutants of the packer and frame control, which the equivalence tool leaves undecided.
# The mutant parts from the RTL only after a condition that the other checks show unreachable.
write_models() {
  local dir=$1

  cat > "$dir/icg.v" <<'SV'
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
SV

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
  } pair_in_t;

  typedef struct packed {
    logic [31:0] dec_tdata;
    logic        dec_tvalid;
    logic        dec_tlast;
    logic        run_early;
    logic        run;
    logic        frame_taken;
    logic        llr_hold;
    logic        llr_restart;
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
    .frame_taken(out.frame_taken), .llr_idle(in.llr_idle), .llr_hold(out.llr_hold), .llr_restart(out.llr_restart),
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
    .part_bist_fail(in.part_bist_fail), .packer_empty(empty));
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

  # the RTL pair with the parts of the top that decide when decision words arrive (partitions,
  # advance control, LLR input, receivers), the rest of the top left free
  cat > "$dir/skeleton_check.sv" <<'SV'
module skeleton_check
  import sccc_part_pkg::*;
  import mutant_model_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] llr_tdata,
  input  logic        llr_tvalid,
  input  logic        llr_tlast,
  input  logic [3:0]  llrw_ready,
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
  input  pair_in_t    free,
  output logic        violation
);
  logic      core_rst_n;
  logic      run_clk;
  pair_in_t  in;
  pair_out_t ref_out;

  sccc_reset_sync u_core_reset (.clk, .rst_n_in(rst_n), .test_mode(1'b0), .rst_n_out(core_rst_n));
  sccc_clock_gate u_run_gate (.clk, .enable(ref_out.run || !core_rst_n), .test_enable(1'b0), .gclk(run_clk));

  logic [3:0]                   llrw_valid;
  logic [LLRW_CHUNK_W-1:0]      llrw_data;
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
  logic frame_loaded;
  logic llr_idle;

  sccc_adv_ctl u_adv_ctl (
    .clk, .rst_n(core_rst_n), .run(ref_out.run), .frame_active(ref_out.frame_active), .tau(ref_out.tau),
    .fwd_last_step(ref_out.fwd_last_step), .adv, .queues_idle);

  sccc_llr_input u_llr_input (
    .clk, .rst_n(core_rst_n), .llr_tdata, .llr_tvalid, .llr_tlast, .llr_tready(), .hold(ref_out.llr_hold),
    .restart(ref_out.llr_restart), .discard(ref_out.llr_discard), .frame_taken(ref_out.frame_taken),
    .frame_loaded, .idle(llr_idle), .llrw_valid, .llrw_ready, .llrw_data, .malformed_count(), .discard_count());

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

  always_comb begin
    in = free;
    in.word_valid = word_valid;
    in.stat_valid = stat_valid;
    in.frame_loaded = frame_loaded;
    in.llr_idle = llr_idle;
    in.adv = adv;
    in.queues_idle = queues_idle;
    for (int p = 0; p < 4; p++) begin
      in.word_window[p] = word[p][5:0];
      in.word_data[p] = word[p][37:6];
      in.stat_min[p] = stat_word[p][7:0];
      in.stat_sum[p] = stat_word[p][24:8];
    end
  end

  frame_pair u_ref (.clk, .rst_n(core_rst_n), .in, .out(ref_out));

  assign violation = core_rst_n && (`CONDITION);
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
cutpoint w:*u_part.decision w:*u_part.magnitude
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
  "edit_$mutant" "$work/model/unedited.sv" "$copy"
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
      skeleton) check_model skeleton skeleton_check "-D CONDITION=$condition" "${pair[@]}" "$model/skeleton_check.sv" \
                  || status=1 ;;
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
    reset='{rst_n: 0}'
    reset_cycles=2
    ;;
  24)
    engine=model
    edited=rtl/top/sccc_packer.sv
    checks=(guard skeleton)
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

for file in "${sources[@]}" "$lib" "$lef"; do
  [[ -f $file ]] || { echo "mutant_proof: missing $file"; exit 1; }
done

rm -rf "$work" && mkdir -p "$work/rtl" "$work/mutant" "$work/synth" "$work/check/in"
work=$(realpath "$work")

# reference and mutant sources
cp "${sources[@]}" "$work/rtl/"
cp "${sources[@]}" "$work/mutant/"
printf '%s\n' "$wrapper" > "$work/rtl/$top.sv"
cp "$work/rtl/$top.sv" "$work/mutant/"
"edit_$mutant" "$edited" "$work/mutant/$(basename "$edited")"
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
rtl_files+=("$work/rtl/$top.sv")
mutant_files+=("$work/mutant/$top.sv")

# mutant netlist
echo "create_clock -name clk -period 8.333 [get_ports clk]" > "$work/synth/clk.sdc"
gatesyn --top "$top" --lib "$lib" --lef "$lef" --sdc "$work/synth/clk.sdc" --same-polarity \
  --threads "$threads" -o "$work/check/in/net.v" "${mutant_files[@]}" \
  > "$work/synth/synth.log" 2>&1 || { tail -20 "$work/synth/synth.log"; echo "mutant_proof: synthesis failed"; exit 1; }

# reference of the unedited RTL
gatesyn ref --top "$top" --lib "$lib" --no-translate-off --threads "$threads" \
  -o "$work/check/in/ref.v" --findings "$work/check/in/ref.found" "${rtl_files[@]}" \
  > "$work/check/ref.log" 2>&1 || { tail -20 "$work/check/ref.log"; echo "mutant_proof: no reference"; exit 1; }

# both sides from a reset held for two clock ticks, registers not paired; an x
# of the reference must be matched whatever it holds
cat > "$work/check/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$lib']
mode: reset
reset: $reset
reset_cycles: $reset_cycles
constants: $constants
golden_x: free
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
