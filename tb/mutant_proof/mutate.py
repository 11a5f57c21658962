# Mutants made by hand for the equivalence proofs
import pathlib
import shutil
import sys

MUTANTS = {
    # worker 1's clock-gate test enable inverted
    "18": ("sctcm_dec.sv",
           "      .test_enable (scan_en),\n      .gclk        (worker_clk)",
           "      .test_enable ((t == 1) ? !scan_en : scan_en),\n      .gclk        (worker_clk)"),
    # worker 0's fwd_branch_valid stuck at 1 (its only reader is the buffer write)
    "19": ("siso_worker.sv",
           "    if (fwd_branch_valid) begin\n      reverse_buffer",
           "    if (fwd_branch_valid || (INDEX == 0)) begin\n      reverse_buffer"),
    # worker 0's fwd_branch_valid without reset
    "96": ("siso_worker.sv",
           [("      fwd_branch_valid <= 1'b0;\n", "      if (INDEX != 0) fwd_branch_valid <= 1'b0;\n"),
            ("      fwd_branch_valid <= (fwd_branch_step < 11'(STEPS));\n",
             "      if (INDEX != 0) fwd_branch_valid <= (fwd_branch_step < 11'(STEPS));\n"),
            ("  // Pick the window bank of the backward pass",
             "  if (INDEX == 0) begin : g_no_reset\n    always_ff @(posedge clk) fwd_branch_valid <= (fwd_branch_step < 11'(STEPS));\n  end\n\n  // Pick the window bank of the backward pass")]),
    # symbol bank 7 enabled in every cycle
    "99": ("sym_banks.sv",
           "      enable = write_hit || fwd_hit",
           "      enable = ((b == 7) ? 1'b1 : write_hit) || fwd_hit"),
    # half_q without reset
    "105": ("dec_seq.sv",
            [("      half_q    <= 4'd0;\n", ""),
             ("      half_q    <= half_d;\n", ""),
             ("  // Copy the schedule for each cluster", "  always_ff @(posedge clk) half_q <= half_d;\n\n  // Copy the schedule for each cluster")]),
    # worker 1, window bank 1: parity term of read_here stuck at 1
    "108": ("siso_worker.sv",
            "    assign read_here  = bwd_read_valid && (window_position[5] != 1'(b));",
            "    assign read_here  = bwd_read_valid && (((INDEX == 1) && (b == 1)) ? 1'b1 : (window_position[5] != 1'(b)));"),
    # control: worker 1, window bank 1: parity term of write_here inverted (caught by the bench)
    "107": ("siso_worker.sv",
            "    assign write_here = fwd_acs_valid && (window_position[5] == 1'(b));",
            "    assign write_here = fwd_acs_valid && (((INDEX == 1) && (b == 1)) ? (window_position[5] != 1'(b)) : (window_position[5] == 1'(b)));"),
    # control: sym_ready inverted, seen at a port in the first cycle
    "ready": ("dec_seq.sv", "  assign sym_ready    = ready_q;", "  assign sym_ready    = !ready_q;"),
    # control: no mutant at all, where the proof must pass
    "none": None,
}

number, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
if target.exists():
    shutil.rmtree(target)
shutil.copytree(source, target)
if number != "none":
    name, changes = MUTANTS[number][0], MUTANTS[number][1:]
    if isinstance(changes[0], list):
        changes = changes[0]
    else:
        changes = [tuple(changes)]
    path = target / name
    text = path.read_text()
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"mutant {number}: the text to change is found {text.count(old)} times in {name}")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"mutant {number}: {name} changed")
