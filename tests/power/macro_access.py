#!/usr/bin/env python3
"""Macro accesses a cycle on the workload run, against what its commands and walks need."""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: macro_access.py LOG")
    text = open(sys.argv[1]).read()
    if "BENCH PASS" not in text:
        sys.exit("FAIL: the workload run did not pass")

    link = re.findall(r"^ACCESS \S*g_bank\[\d\]\S* cycles (\d+) enables (\d+) writes (\d+)$", text, re.M)
    desc = re.findall(r"^ACCESS \S*g_desc\[\d\]\S* cycles (\d+) reads (\d+) writes (\d+)$", text, re.M)
    bitmap = re.findall(r"^ACCESS \S*g_bitmap\[\d\]\S* cycles (\d+) reads (\d+) writes (\d+)$", text, re.M)
    walk = re.findall(r"^WALK \S* reads (\d+) marks (\d+)$", text, re.M)
    totals = re.search(r"^(\d+) enqueues, (\d+) dequeues, (\d+) allocations, (\d+) frees, \d+ core cycles$", text, re.M)
    if len(link) != 4 or len(desc) != 4 or len(bitmap) != 2 or len(walk) != 4 or not totals:
        sys.exit("FAIL: the log lacks counts for 4 banks, 4 descriptor and 2 bitmap regfiles, 4 walkers and the commands")
    cycles = {int(c) for c, _, _ in link + desc + bitmap}
    if len(cycles) != 1:
        sys.exit("FAIL: the macros counted different cycles")
    cycles = cycles.pop()

    enqueues, dequeues, allocations, frees = (int(x) for x in totals.groups())
    walk_reads = sum(int(r) for r, _ in walk)
    marks = sum(int(m) for _, m in walk)

    # An enqueue writes its cell and the old tail (none for an empty queue), a
    # free one entry, a dequeue and a pop read one each, a walk one a cell
    link_made = sum(int(e) for _, e, _ in link)
    link_need = 2 * enqueues + frees + dequeues + allocations + walk_reads
    desc_reads = sum(int(r) for _, r, _ in desc)
    desc_writes = sum(int(w) for _, _, w in desc)
    bitmap_reads = sum(int(r) for _, r, _ in bitmap)
    bitmap_writes = sum(int(w) for _, _, w in bitmap)

    print(f"cycles after initialization: {cycles}")
    print(f"commands: {enqueues} enqueues, {dequeues} dequeues, {allocations} allocations, {frees} frees")
    print(f"walks: {walk_reads} reads, {marks} marks")
    print(f"link banks: {link_made / cycles:.3f} enables a cycle of 4, "
          f"{link_need / cycles:.3f} for commands and walks")
    print(f"descriptor regfiles: {desc_reads / cycles:.3f} reads and {desc_writes / cycles:.3f} writes a cycle, "
          f"{(enqueues + dequeues) / cycles:.3f} commands a cycle")
    print(f"bitmap regfiles: {bitmap_reads / cycles:.3f} reads and {bitmap_writes / cycles:.3f} writes a cycle, "
          f"{marks / cycles:.3f} marks a cycle")


if __name__ == "__main__":
    main()
