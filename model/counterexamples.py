#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))

# revision 2 kept the L2 out of a starvation window only when the retry that opened it took FWD_DIS = 1
REVISION_2_WINDOW = [
    ("  kept_slot: boolean;\n", "  kept_slot: boolean;\n  window_closes_l2: boolean;\n"),
    ("  kept_slot := false;\n  evict_waiting", "  kept_slot := false;\n  window_closes_l2 := false;\n  evict_waiting"),
    ("    kept_slot := true;\n", "    kept_slot := true;\n    window_closes_l2 := fetch.forwarding_off;\n"),
    ("    l2_open := window = 0;\n", "    l2_open := window = 0 | !window_closes_l2;\n"),
]

# name, model, edits to the model text, message that the checker must report
VARIANTS = [
    ("read_register_shared", "pdu_pipeline",
     [("        if history[7].kind = EVICT then\n          return LOSS;\n        end;\n", "")],
     "read register loaded by an array read and a forward on one edge"),
    ("no_wr_prev", "pdu_pipeline",
     [("return FROM_WR_PREV;", "return FROM_WR;")],
     "fetch served a line other than the youngest fill before it"),
    ("reissue_after_6_edges", "pdu_pipeline",
     [("  REISSUE_EDGES: 5;", "  REISSUE_EDGES: 6;"), ("  LOSS_LIMIT: 4;", "  LOSS_LIMIT: 2;")],
     "fetch after a starvation window missed the kept slot"),
    ("window_ends_at_q8", "pdu_pipeline",
     [("  WINDOW_EDGES: 7;", "  WINDOW_EDGES: 6;"), ("  LOSS_LIMIT: 4;", "  LOSS_LIMIT: 2;")],
     "fetch after a starvation window missed the kept slot"),
    ("eviction_losses_uncounted", "pdu_pipeline",
     [("    if action = LOSS | action = NOT_FINAL then\n      if losses",
       "    if action = LOSS & history[7].kind = EVICT then\n    elsif action = LOSS | action = NOT_FINAL then\n"
       "      if losses"),
      ("  LOSS_LIMIT: 4;", "  LOSS_LIMIT: 2;")],
     "fetch retried past the starvation limit"),
    ("age_7_forwarded_with_fwd_dis", "pdu_pipeline",
     [("      elsif forwarding_off then\n        return NOT_FINAL;\n", "")],
     "fetch forwarded with FWD_DIS set"),
    ("fwd_dis_window_opens_l2", "pdu_pipeline",
     [("    l2_open := window = 0;\n", "    l2_open := true;\n"),
      ("  & (!forwarding_off | (fetch_ready & (core = PRESENT | present)))",
       "  & (forwarding_off = (fetch_ready & (core = PRESENT | present)))")],
     "fetch after a starvation window missed the kept slot"),
    ("kept_slot_lost_with_fwd_dis_0", "pdu_pipeline", REVISION_2_WINDOW,
     "fetch after a starvation window missed the kept slot"),
    ("revision_2_retry_rule", "pdu_pipeline",
     [("    if action = LOSS | action = NOT_FINAL then\n      if losses", "    if action = LOSS then\n      if losses"),
      ("    else\n      losses := 0;\n    end;\n", "    elsif action != NOT_FINAL then\n      losses := 0;\n    end;\n"),
      ("  LOSS_LIMIT: 4;", "  LOSS_LIMIT: 2;")]
     + REVISION_2_WINDOW,
     "fetch retried past the starvation limit"),
    ("credit_counted_late", "pdu_pipeline",
     [("credits_used < CREDITS;", "credits_used <= CREDITS;")],
     "eviction accepted without a credit"),
    ("eviction_reads_at_acceptance", "pdu_messages",
     [("    spills_due[spill_count] := last_accepted;\n",
       "    spills_due[spill_count] := last_accepted;\n    pipe_count := pipe_count - 1;\n"
       "    fifo_count := fifo_count + 1;\n    fifo[fifo_count] := array_line;\n")],
     "spill carries a line other than the last fill before its eviction"),
    ("fill_overtakes_eviction", "pdu_messages",
     [("rule \"slot of the oldest request\"",
       "rule \"fill overtakes an eviction\"\n"
       "  pipe_count > 1 & pipe[1].kind = EVICT & pipe[2].kind = FILL & pipe[2].stage = FINAL\n"
       "==>\nvar\n  waiting: pipe_entry;\nbegin\n"
       "  waiting := pipe[1];\n  pipe[1] := pipe[2];\n  pipe[2] := waiting;\nend;\n\n"
       "rule \"slot of the oldest request\"")],
     "spill carries a line other than the last fill before its eviction"),
    ("oldest_match_decides", "pdu_messages",
     [("for i := PIPE_DEPTH to 1 by -1 do", "for i := 1 to PIPE_DEPTH do")],
     "fetch returned a line other than the last fill before it"),
    ("fifo_shorter_than_credits", "pdu_messages",
     [("  FIFO_DEPTH: 4;", "  FIFO_DEPTH: 3;")],
     "spill FIFO written while full"),
    ("spill_waits_for_full_fifo", "pdu_messages",
     [("  fifo_count > 0 & !spill_port.full", "  fifo_count = FIFO_DEPTH & !spill_port.full")],
     "liveness property \"every run can finish\" violated"),
]

DEADLOCK = {"pdu_messages": "stuck", "pdu_pipeline": "off"}


def run(command, **options):
    return subprocess.run(command, check=True, **options)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--time-limit", type=int, default=300)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    misses = []
    for name, base, edits, message in VARIANTS:
        if args.names and name not in args.names:
            continue
        with open(os.path.join(HERE, "murphi", base + ".m")) as handle:
            text = handle.read()
        for old, new in edits:
            if text.count(old) != 1:
                sys.exit("%s: the text to change is not in %s.m exactly once" % (name, base))
            text = text.replace(old, new)
        source = os.path.join(args.build, name + ".m")
        with open(source, "w") as handle:
            handle.write(text)

        program = os.path.join(args.build, name)
        run(["rumur", "--threads", args.threads, "--pack-state", "off", "--deadlock-detection", DEADLOCK[base],
             source, "-o", program + ".c"], stdout=subprocess.DEVNULL)
        run(["cc", "-O2", "-mcx16", "-o", program, program + ".c", "-lpthread"], stderr=subprocess.DEVNULL)
        try:
            result = subprocess.run([program], capture_output=True, text=True, timeout=args.time_limit)
        except subprocess.TimeoutExpired:
            misses.append(name)
            print("%-30s timed out" % name)
            continue
        with open(program + ".log", "w") as handle:
            handle.write(result.stdout + result.stderr)
        found = result.returncode != 0 and message in result.stdout
        print("%-30s %s" % (name, "fails as recorded" if found else "does not fail as recorded"))
        if not found:
            misses.append(name)

    if misses:
        sys.exit("counterexamples not reproduced: " + ", ".join(misses))


if __name__ == "__main__":
    main()
