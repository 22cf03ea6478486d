#!/usr/bin/env python3
# Model check mutants

import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
LIFETIME = "cell_lifetime"
PIPELINE = "refcount_pipeline"

DEADLOCK_FLAGS = {LIFETIME: "stuttering", PIPELINE: "off"}
NO_DRAIN = ('rule "traffic stops"\n  !all_free()', 'rule "traffic stops"\n  false & !all_free()')


def without(invariant):
    """Make one invariant vacuous, so that a check behind it gets its turn."""
    return ('invariant "%s"\n' % invariant, 'invariant "%s"\n  true |\n' % invariant)


# Each mutant is a list of exact text substitutions and the error that the
# model must report first.
MUTANTS = []


def mutant(name, model, edits, expect):
    MUTANTS.append((name, model, edits, expect))


# Cell lifetime model

mutant("lifetime_free_not_pushed", LIFETIME,
       [("  free_push(c);\n  owner[c] := FREE;", "  owner[c] := FREE;")],
       'invariant "every free cell is on the free list exactly once"')
mutant("lifetime_link_not_written", LIFETIME,
       [("    link[parser[p].last] := c;\n", "")],
       'invariant "every live chain is linked exactly through its own cells"')
mutant("lifetime_stored_frame_kept", LIFETIME,
       [("    set_chain_owner(parser[p].head, PACKET);\n", "")],
       'invariant "a frame in reception owns its cells and a stored packet owns its own"')
mutant("lifetime_reclaim_at_one", LIFETIME,
       [("    if count[head] = 0 then", "    if count[head] <= 1 then")],
       'invariant "a queued or read copy refers to a packet in dispatch or admitted"')
mutant("lifetime_drops_counted", LIFETIME,
       [("        dispatch.total := dispatch.total + taken;",
         "        dispatch.total := dispatch.total + wanted;")],
       'invariant "the refcount equals the copies still held"')
mutant("lifetime_first_word_hidden", LIFETIME,
       [("        if queue[q].words[i].head = head then\n          queue[q].words[i].visible := true;",
         "        if queue[q].words[i].head = head & i > 0 then\n          queue[q].words[i].visible := true;")],
       'invariant "visible bundle words come before pending ones"')
mutant("lifetime_livelock", LIFETIME,
       [("    !draining & queue[p].link_up\n", "    queue[p].link_up\n"),
        ("    !draining & !queue[p].link_up\n", "    !queue[p].link_up\n"),
        ("    start_reclaim(abort_request[p].head, abort_request[p].cells, UNADMITTED);\n", "")],
       'liveness property "every cell returns to the free list once traffic stops" violated')
mutant("lifetime_never_reclaimed", LIFETIME,
       [("    if count[head] = 0 then", "    if false then")],
       "deadlock")
mutant("lifetime_pushed_twice", LIFETIME,
       [("  free_push(c);\n  owner[c] := FREE;", "  free_push(c);\n  free_push(c);\n  owner[c] := FREE;")],
       "cell pushed onto the free list twice")
mutant("lifetime_alloc_without_pop", LIFETIME,
       [("    free_pop(c);\n    take_cell(c, parser[p].head);",
         "    c := free_list[0];\n    take_cell(c, parser[p].head);"),
        ("    on_free_list(c) = ((owner[c] = FREE) ? 1 : 0)", "    true")],
       "ALLOC of a cell that is not free")
mutant("lifetime_no_reclaim_room", LIFETIME,
       [("    release_request[p].valid & room(RELEASED)\n",
         "    release_request[p].valid\n")],
       "reclaim queue overflow")
mutant("lifetime_abort_one_cell", LIFETIME,
       [("  set_request(abort_request[p], parser[p].head, parser[p].cells, 0);",
         "  set_request(abort_request[p], parser[p].head, 1, 0);")],
       "reclaim with a wrong cell count")
mutant("lifetime_no_charge_limit", LIFETIME,
       [("      fit := (QUEUE_LIMIT - charge(q)) / dispatch.cells;", "      fit := QUEUE_LIMIT;")],
       "queue word overflow")
mutant("lifetime_hit_not_dispatched", LIFETIME,
       [("    phase[lookup[0].head] := DISPATCH;\n", ""),
        without("a queued or read copy refers to a packet in dispatch or admitted")],
       "ADMIT of a packet that is not in dispatch")
mutant("lifetime_release_kept", LIFETIME,
       [("      start_reclaim(head, release_request[p].cells, RELEASED);\n    endif;\n    clear_request(release_request[p]);",
         "      start_reclaim(head, release_request[p].cells, RELEASED);\n    endif;"),
        without("the refcount equals the copies still held"),
        without("a queued or read copy refers to a packet in dispatch or admitted")],
       "RELEASE of a reclaimed packet")
mutant("lifetime_admit_one", LIFETIME,
       [("    count[head] := admit_request.amount;",
         "    count[head] := (admit_request.amount > 1) ? 1 : admit_request.amount;"),
        without("the refcount equals the copies still held"),
        without("a queued or read copy refers to a packet in dispatch or admitted")],
       "refcount underflow")
mutant("lifetime_parser_kept", LIFETIME,
       [("    phase[parser[p].head] := LOOKUP;\n    clear_parser(parser[p]);",
         "    phase[parser[p].head] := LOOKUP;"),
        without("a frame in reception owns its cells and a stored packet owns its own")],
       "ABORT of a frame not in reception")
mutant("lifetime_miss_not_popped", LIFETIME,
       [("  set_request(miss_request, lookup[0].head, lookup[0].cells, 0);\n  lookup_pop();",
         "  set_request(miss_request, lookup[0].head, lookup[0].cells, 0);")],
       "ABORT of a packet not in lookup")
mutant("lifetime_chain_not_marked", LIFETIME,
       [("  set_chain_owner(head, RECLAIM);\n", ""),
        without("a frame in reception owns its cells and a stored packet owns its own")],
       "RECLAIM of a cell outside the chain being reclaimed")
mutant("lifetime_flush_count_one_more", LIFETIME,
       [("    queue[p].flush_words := queue[p].size;",
         "    queue[p].flush_words := (queue[p].size < QUEUE_LIMIT) ? queue[p].size + 1 : QUEUE_LIMIT;")],
       "the flush releases a word admitted while the link is up")
mutant("lifetime_idle_reader_drop", LIFETIME,
       [("    reader[p].drop := reader[p].busy;", "    reader[p].drop := true;")],
       "the reader flushes a copy admitted while the link is up")
mutant("lifetime_reader_after_reclaim", LIFETIME,
       [("    if count[head] = 0 then", "    if count[head] <= 1 then"),
        without("a queued or read copy refers to a packet in dispatch or admitted")],
       "reader sees another packet's cell")
mutant("lifetime_abort_before_grant", LIFETIME,
       [("    parser[p].state = PARSER_RECEIVING & !quarter[p].valid\n",
         "    parser[p].state = PARSER_RECEIVING\n")],
       "quarter stored into a cell that its frame no longer holds")
mutant("lifetime_alloc_before_grant", LIFETIME,
       [("    parser[p].state = PARSER_RECEIVING & !quarter[p].valid\n",
         "    parser[p].state = PARSER_RECEIVING\n"),
        ("    assert owner[c] = FRAME | owner[c] = PACKET | owner[c] = PUNT\n",
         "    assert true\n")],
       "ALLOC of a cell with a quarter still to be stored")
# An ADMIT of zero reclaims the chain under the pending quarter in fewer
# steps than a copy takes to reach its reader, so those checks are vacuous.
mutant("lifetime_hit_before_grant", LIFETIME,
       [("    lookup_size > 0 & !dispatch.busy & !quarter_pending(lookup[0].head)\n",
         "    lookup_size > 0 & !dispatch.busy\n"),
        ("    assert owner[c] = FRAME | owner[c] = PACKET | owner[c] = PUNT\n",
         "    assert true\n"),
        ("  assert forall p : port_t do !quarter[p].valid | quarter[p].cell != c endforall\n",
         "  assert true\n")],
       "reader reads a row that is not written")
mutant("lifetime_punt_not_owned", LIFETIME,
       [("    set_chain_owner(head, PUNT);\n", ""),
        without("a frame in reception owns its cells and a stored packet owns its own"),
        without("every punted chain is held once by the hand-off queue or the engine, and nothing else")],
       "punt engine reads a cell outside its frame")
mutant("lifetime_punt_release_kept", LIFETIME,
       [("  start_reclaim(engine.head, engine.cells, UNADMITTED);\n  clear_engine();",
         "  start_reclaim(engine.head, engine.cells, UNADMITTED);"),
        without("every punted chain is held once by the hand-off queue or the engine, and nothing else")],
       "punt engine releases a chain that it does not hold")
mutant("lifetime_punt_parser_kept", LIFETIME,
       [("    phase[head] := PUNTED;\n    clear_parser(parser[p]);", "    phase[head] := PUNTED;")],
       "hand-off of a frame not in reception")
mutant("lifetime_no_punt_charge", LIFETIME,
       [("    & punt_charge() + parser[p].cells <= PUNT_CHARGE_LIMIT\n", "\n")],
       "hand-off queue overflow")
mutant("lifetime_reset_keeps_punt_cells", LIFETIME,
       [("    owner[c] := FREE;\n    undefine home[c];\n    undefine phase[c];",
         "    if isundefined(owner[c]) | owner[c] != PUNT then owner[c] := FREE; endif;\n"
         "    undefine home[c];\n    undefine phase[c];")],
       "a cell is not free exactly once after a core reset")

# Refcount pipeline model

mutant("pipeline_free_not_pushed", PIPELINE,
       [("    free_push := true;\n    owner[c] := FREE;", "    owner[c] := FREE;")],
       'invariant "every free cell is on the free list exactly once"')
mutant("pipeline_link_not_written", PIPELINE,
       [("        next.link[link_cell] := c;\n", "")],
       'invariant "every live chain is linked exactly through its own cells"')
mutant("pipeline_stored_frame_kept", PIPELINE,
       [("    set_chain_owner(hw.parser.head, PACKET);\n", "")],
       'invariant "a frame in reception owns its cells and a stored packet owns its own"')
mutant("pipeline_zero_at_one", PIPELINE,
       [("      next.write.zero := value = 0;", "      next.write.zero := value <= 1;"),
        ("      assert owner[c] = PACKET & home[c] = hw.reader[q].head", "      assert true"),
        without("an idle refcount entry holds zero"), NO_DRAIN],
       'invariant "a queued, read or released copy refers to a packet that is still held"')
mutant("pipeline_zero_not_written", PIPELINE,
       [("      next.count[hw.write.head] := hw.write.value;",
         "      if !hw.write.zero then next.count[hw.write.head] := hw.write.value; endif;")],
       'invariant "an idle refcount entry holds zero"')
mutant("pipeline_walker_stopped", PIPELINE,
       [("  if !next.walker.busy\n     & (hw.reclaim[UNADMITTED].size > 0 | hw.reclaim[RELEASED].size > 0) then",
         "  if false then")],
       "a cell is not back on the free list")
mutant("pipeline_bypass_order", PIPELINE,
       [("      if WRITE_BYPASS & hw.write.valid & hw.write.kind != ABORT\n"
         "         & hw.write.head = hw.modify.head then\n        base := hw.write.value;",
         "      if RETIRED_BYPASS & hw.retired.valid & hw.retired.head = hw.modify.head then\n"
         "        base := hw.retired.value;\n"
         "      elsif WRITE_BYPASS & hw.write.valid & hw.write.kind != ABORT\n"
         "         & hw.write.head = hw.modify.head then\n        base := hw.write.value;")],
       "a cell is not back on the free list")
# The kept parser can end its frame twice, and the second lookup miss would
# report the lookup's ABORT first, so that check is made vacuous.
mutant("pipeline_parser_kept", PIPELINE,
       [("    phase[hw.parser.head] := LOOKUP;\n    clear_parser(next.parser);",
         "    phase[hw.parser.head] := LOOKUP;"),
        without("a frame in reception owns its cells and a stored packet owns its own"),
        without("a queued, read or released copy refers to a packet that is still held"), NO_DRAIN,
        ("      assert !isundefined(phase[grant_head]) & phase[grant_head] = LOOKUP\n",
         "      assert true |\n        !isundefined(phase[grant_head]) & phase[grant_head] = LOOKUP\n")],
       "ABORT of a frame not in reception")
mutant("pipeline_miss_not_popped", PIPELINE,
       [("      set_legs(next.dispatch, outcome);\n    endif;\n    for i : 0..LOOKUP_DEPTH-1 do",
         "      set_legs(next.dispatch, outcome);\n    endif;\n    if outcome != MISS then for i : 0..LOOKUP_DEPTH-1 do"),
        ("    lookup_count := lookup_count - 1;\n  endif;",
         "    lookup_count := lookup_count - 1; endif;\n  endif;"),
        without("every live chain is linked exactly through its own cells"),
        without("a queued, read or released copy refers to a packet that is still held"), NO_DRAIN],
       "ABORT of a packet not in lookup")
mutant("pipeline_hit_not_dispatched", PIPELINE,
       [("      phase[hw.lookup[0].head] := DISPATCH;\n", ""),
        without("a queued, read or released copy refers to a packet that is still held")],
       "ADMIT of a packet that is not in dispatch")
mutant("pipeline_abort_one_cell", PIPELINE,
       [("        set_request(next.held[r], hw.parser.head, hw.parser.cells, 0);",
         "        set_request(next.held[r], hw.parser.head, 1, 0);")],
       "reclaim with a wrong cell count")
mutant("pipeline_reader_after_reclaim", PIPELINE,
       [("      next.write.zero := value = 0;", "      next.write.zero := value <= 1;"),
        without("a queued, read or released copy refers to a packet that is still held"),
        without("an idle refcount entry holds zero"), NO_DRAIN],
       "reader sees another packet's cell")
mutant("pipeline_no_charge_limit", PIPELINE,
       [("        fit := (QUEUE_LIMIT - charge(q)) / hw.dispatch.cells;", "        fit := QUEUE_LIMIT;")],
       "queue word overflow")
mutant("pipeline_no_mark", PIPELINE,
       [("      if last_offer then\n        assert next.queue[q].mark_count < MARK_DEPTH",
         "      if false then\n        assert next.queue[q].mark_count < MARK_DEPTH")],
       "ADMIT retired with no mark")
mutant("pipeline_mark_before_word", PIPELINE,
       [("        next.queue[q].marks[next.queue[q].mark_count] := size;",
         "        next.queue[q].marks[next.queue[q].mark_count] := hw.queue[q].size;"), NO_DRAIN],
       "a retirement shows another packet's words")
mutant("pipeline_one_mark", PIPELINE,
       [("  MARK_DEPTH : 3;", "  MARK_DEPTH : 1;")],
       "mark overflow")
mutant("pipeline_chain_not_marked", PIPELINE,
       [("  set_chain_owner(head, RECLAIM);\n", ""),
        without("a frame in reception owns its cells and a stored packet owns its own")],
       "RECLAIM of a cell outside the chain being reclaimed")
mutant("pipeline_walker_stuck", PIPELINE,
       [("      next.walker.cell := hw.link[c];", "      next.walker.cell := c;"),
        ("    assert owner[c] = RECLAIM & home[c] = hw.walker.head", "    assert true")],
       "cell pushed onto the free list twice")
mutant("pipeline_alloc_without_pop", PIPELINE,
       [("      free_pop := true;\n", ""),
        ("    free_copies(c) = ((owner[c] = FREE) ? 1 : 0)", "    true")],
       "ALLOC of a cell that is not free")
# A head ALLOC writes no link, so this fault makes it claim the walker's
# cell. With three cells only a head ALLOC can meet a walker that reads.
mutant("pipeline_link_write_to_walker", PIPELINE,
       [("        home[c] := c;\n",
         "        home[c] := c;\n"
         "        if hw.walker.busy then link_written := true; link_cell := hw.walker.cell; endif;\n")],
       "link table read and write collide")
# A grant two cycles after the push breaks no check, so only the cover of the
# refusal that the RTL makes in that cycle can tell the timing apart.
mutant("pipeline_grant_at_two", PIPELINE,
       [("  GRANT_DELAY : 3;", "  GRANT_DELAY : 2;")],
       'cover "a frame meets an empty free list holding a cell pushed two cycles ago" not hit')

# A cover fails the run when its case is never reached.
for model in (LIFETIME, PIPELINE):
    text = (MODEL_DIR / (model + ".m")).read_text()
    for number, found in enumerate(re.finditer(r'cover "([^"]+)"(.*?);', text, re.DOTALL)):
        condition = found.group(2)
        mutant("%s_cover_%d" % (model, number), model,
               [(found.group(0), 'cover "%s" false & (%s);' % (found.group(1), condition))],
               'cover "%s" not hit' % found.group(1))


def first_error(report):
    """Return the first error that a verifier reports."""
    found = re.search(r"error trace for the error:\n\n\t(.*)", report)
    if found:
        return found.group(1)
    found = re.search(r"liveness property .* violated", report)
    if found:
        return found.group(0)
    missed = re.findall(r'cover "[^"]+" not hit', report)
    if missed:
        return "; ".join(missed)
    if "No error found" in report:
        return "no error"
    return "no report"


def run(entry, build):
    name, model, edits, expect = entry
    text = (MODEL_DIR / (model + ".m")).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            return name, False, "edit does not match the model once: %r" % old[:40]
        text = text.replace(old, new)

    source = build / (name + ".m")
    source.write_text(text)
    steps = [
        ["rumur", "--threads", "1", "--deadlock-detection", DEADLOCK_FLAGS[model],
         "--output", str(build / (name + ".c")), str(source)],
        ["gcc", "-O2", "-mcx16", "-o", str(build / name), str(build / (name + ".c")), "-lpthread"],
    ]
    for step in steps:
        done = subprocess.run(step, capture_output=True, text=True)
        if done.returncode != 0:
            return name, False, "%s failed: %s" % (step[0], done.stderr.strip()[-200:])

    try:
        done = subprocess.run([str(build / name)], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return name, False, "did not finish"
    (build / (name + ".log")).write_text(done.stdout)
    error = first_error(done.stdout)
    return name, done.returncode != 0 and expect in error, error


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/model/mutants")
    build.mkdir(parents=True, exist_ok=True)
    chosen = [entry for entry in MUTANTS if entry[0] in sys.argv[2:] or len(sys.argv) < 3]
    print("mutants: running %d in %s" % (len(chosen), build), flush=True)
    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=14) as pool:
        jobs = [pool.submit(run, entry, build) for entry in chosen]
        for job in concurrent.futures.as_completed(jobs):
            name, caught, error = job.result()
            print("%-40s %s  %s" % (name, "caught" if caught else "MISSED", error), flush=True)
            if caught:
                passed += 1
            else:
                failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
