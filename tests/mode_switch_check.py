#!/usr/bin/env python3
"""Pulse widths at clk_core and line accounting of a mode-switch run, from its event log."""

import argparse
import statistics
import sys
from collections import defaultdict

HALF_FAST_PS = 555.5
FAST_PS = 1111.0
SLOW_PS = 1667.0
PERIOD_TOLERANCE_PS = 0.5
SWITCH_WINDOW_FS = 100_000_000
LINES = 64
STATUS_DATA = 0


class Fetch:
    def __init__(self, page, epoch, slot, start):
        self.page = page
        self.epoch = epoch
        self.slot = slot
        self.start = start
        self.requested = set()
        self.filled = {}
        self.retired = set()
        self.last_seen = False
        self.cut = False
        self.last_retire = start


class Check:
    def __init__(self, report_path, open_end_fs=None):
        self.failures = defaultdict(list)
        self.report_path = report_path
        self.open_end_fs = open_end_fs
        self.last_time = 0

        self.clock = []
        self.selects = []
        self.resets_low = set()
        self.first_reset_end = None

        self.fetch_by_tag_slot = {}
        self.fetch_of_page = {}
        self.fetches = []
        self.gets_open = {}
        self.line_data = defaultdict(set)
        self.counts = defaultdict(int)

        self.outstanding = {}

    def fail(self, kind, text):
        self.failures[kind].append(text)

    # Events

    def on_clock(self, time, value):
        self.clock.append((time, value))

    def on_select(self, time, value):
        self.selects.append((time, value))

    def on_reset(self, time, which, value):
        if value == "0":
            self.resets_low.add(which)
            if which == "core":
                for fetch in self.fetch_of_page.values():
                    fetch.cut = True
        else:
            self.resets_low.discard(which)
            if not self.resets_low and self.first_reset_end is None:
                self.first_reset_end = time
            if which == "core":
                for fetch in list(self.fetch_of_page.values()):
                    if fetch.cut:
                        self.counts["fetches_cut"] += 1
                        self.close(fetch)
            if which in ("core", "host"):
                self.counts["host_discarded"] += len(self.outstanding)
                self.outstanding.clear()

    def close(self, fetch):
        if self.fetch_of_page.get(fetch.page) is fetch:
            del self.fetch_of_page[fetch.page]

    def on_get(self, time, tag, critical, page):
        epoch, slot, line = tag >> 11, (tag >> 6) & 31, tag & 63
        self.counts["gets"] += 1
        if tag in self.gets_open:
            self.fail("lines", f"get tag {tag:04x} sent again at {time} fs before its fill")
        if critical:
            active = self.fetch_of_page.get(page)
            if active is not None and not active.cut:
                self.fail("lines", f"page {page:010x} fetched into slot {slot} at {time} fs while slot "
                                   f"{active.slot} still holds it")
            previous = self.fetch_by_tag_slot.get((epoch, slot))
            if previous is not None and not previous.cut and not previous.last_seen:
                self.fail("lines", f"slot {slot} taken by page {page:010x} at {time} fs before page "
                                   f"{previous.page:010x} retired ({len(previous.retired)} of {LINES} lines)")
            fetch = Fetch(page, epoch, slot, time)
            self.fetches.append(fetch)
            self.fetch_by_tag_slot[(epoch, slot)] = fetch
            self.fetch_of_page[page] = fetch
        fetch = self.fetch_by_tag_slot.get((epoch, slot))
        if fetch is None or fetch.page != page:
            self.fail("lines", f"get {tag:04x} of page {page:010x} at {time} fs belongs to no fetch in its slot")
            return
        if line in fetch.requested:
            self.fail("lines", f"line {line} of page {page:010x} requested twice, again at {time} fs")
        fetch.requested.add(line)
        self.gets_open[tag] = fetch

    def on_fill(self, time, tag, fold):
        self.counts["fills"] += 1
        fetch = self.gets_open.pop(tag, None)
        if fetch is None:
            self.fail("lines", f"fill {tag:04x} at {time} fs answers no get")
            return
        line = tag & 63
        if fetch.cut:
            self.counts["fills_stale"] += 1
            return
        if line in fetch.filled:
            self.fail("lines", f"line {line} of page {fetch.page:010x} filled twice, again at {time} fs")
        fetch.filled[line] = fold
        self.line_data[(fetch.page, line)].add(fold)

    def on_retire(self, time, address, last, fold):
        page, line = address >> 6, address & 63
        self.counts["retire_lines"] += 1
        fetch = self.fetch_of_page.get(page)
        if fetch is None:
            self.fail("lines", f"retire of page {page:010x} line {line} at {time} fs, a page not being fetched")
            return
        if line in fetch.retired:
            self.counts["lines_duplicated"] += 1
            self.fail("lines", f"line {line} of page {page:010x} (slot {fetch.slot}) retired twice, "
                               f"again at {time} fs")
            return
        if line not in fetch.filled:
            self.fail("lines", f"line {line} of page {page:010x} retired at {time} fs before its fill")
        elif fetch.filled[line] != fold:
            self.fail("lines", f"line {line} of page {page:010x} retired at {time} fs with data other "
                               f"than its fill")
        fetch.retired.add(line)
        fetch.last_retire = time
        if last != (len(fetch.retired) == LINES):
            self.fail("lines", f"page {page:010x} ret_last {int(last)} on its {len(fetch.retired)}th line "
                               f"at {time} fs")
        if len(fetch.retired) == LINES:
            fetch.last_seen = True
            self.counts["pages_retired"] += 1
            self.close(fetch)

    def on_request(self, time, tag, opcode, address):
        self.counts["requests"] += 1
        self.open_host(time, tag, ("read" if opcode == 0 else "evict" if opcode == 1 else "bad"), address)

    def on_snoop(self, time, tag, address):
        self.counts["snoops"] += 1
        self.open_host(time, tag, "snoop", address)

    def open_host(self, time, tag, kind, address):
        if tag in self.outstanding:
            self.fail("host", f"tag {tag:04x} accepted again at {time} fs while outstanding")
        self.outstanding[tag] = (kind, address, time)

    def on_response(self, time, tag, status, fold):
        self.counts["responses"] += 1
        request = self.outstanding.pop(tag, None)
        if request is None:
            self.fail("host", f"response {tag:04x} at {time} fs answers no outstanding request")
            return
        kind, address, _ = request
        if kind == "read":
            self.counts["reads_answered"] += 1
            if status == STATUS_DATA:
                page, line = address >> 12, (address >> 6) & 63
                if fold not in self.line_data[(page, line)]:
                    self.fail("host", f"read {tag:04x} of page {page:010x} line {line} answered at {time} fs "
                                      f"with data of no fill of that line")

    # Results

    def pulses(self):
        edges = []
        for time, value in self.clock:
            if edges and edges[-1][1] == value:
                continue
            edges.append((time, value))
        highs = []
        lows = []
        for (start, value), (end, _) in zip(edges[1:], edges[2:]):
            width = (end - start) / 1000.0
            (highs if value == "1" else lows).append((width, start))
        if not highs or not lows:
            self.fail("pulses", "no clk_core edges in the log")
            return
        # Phases that start within a switch window after a select change, and the rest
        changes = [time for time, _ in self.selects[1:]]
        near = lambda t: any(0 <= t - c < SWITCH_WINDOW_FS for c in changes)
        self.window_phases = {
            "switch": [w for w, t in highs + lows if near(t)],
            "steady_high": [w for w, t in highs if not near(t)],
            "steady_low": [w for w, t in lows if not near(t)],
        }
        short = [(w, t, "high") for w, t in highs if w < HALF_FAST_PS] + \
                [(w, t, "low") for w, t in lows if w < HALF_FAST_PS]
        if short:
            self.fail("pulses", f"{len(short)} phases shorter than {HALF_FAST_PS} ps")
        for width, start, level in sorted(short)[:9]:
            self.fail("pulses", f"{level} phase of {width:.1f} ps at {start} fs")

        # Periods, rise to rise, and the source changes that they show once the first reset is over
        start = self.first_reset_end or 0
        rises = [time for time, value in edges if value == "1" and time >= start]
        periods = [(b - a) / 1000.0 for a, b in zip(rises, rises[1:])]
        fast = [p for p in periods if abs(p - FAST_PS) < 20.0]
        slow = [p for p in periods if abs(p - SLOW_PS) < 20.0]
        sources = []
        for p in periods:
            kind = "fast" if abs(p - FAST_PS) < 20.0 else "slow" if abs(p - SLOW_PS) < 20.0 else None
            if kind and (not sources or sources[-1] != kind):
                sources.append(kind)
        self.results = {
            "min_high": min(highs)[0], "min_low": min(lows)[0], "longest_low": max(lows)[0],
            "high_count": len(highs), "low_count": len(lows),
            "fast_period": statistics.median(fast) if fast else 0.0,
            "slow_period": statistics.median(slow) if slow else 0.0,
            "source_changes": len(sources) - 1,
        }
        if not fast or abs(self.results["fast_period"] - FAST_PS) > PERIOD_TOLERANCE_PS:
            self.fail("clocks", f"clk_core period on clk_fast is {self.results['fast_period']:.1f} ps, "
                                f"not {FAST_PS:.0f}")
        if not slow or abs(self.results["slow_period"] - SLOW_PS) > PERIOD_TOLERANCE_PS:
            self.fail("clocks", f"clk_core period on clk_slow is {self.results['slow_period']:.1f} ps, "
                                f"not {SLOW_PS:.0f}")

    def switches(self):
        changes = 0
        start = self.first_reset_end or 0
        selects = [(time, value) for time, value in self.selects if time >= start]
        if self.selects and (not selects or selects[0][0] > start):
            selects.insert(0, max((item for item in self.selects if item[0] < start), default=self.selects[0]))
        for (_, before), (_, after) in zip(selects, selects[1:]):
            if before != after and "x" not in before + after:
                changes += 1
        self.results["select_changes"] = changes
        if changes < 2:
            self.fail("switches", f"{changes} select changes, the run must switch both ways")
        if changes != self.results["source_changes"]:
            self.fail("switches", f"{changes} select changes but {self.results['source_changes']} source "
                                  f"changes at clk_core")

    def in_flight(self, start):
        """True for a get or request still young when a run cut short ends."""
        return self.open_end_fs is not None and start >= self.last_time - self.open_end_fs

    def page_in_flight(self, fetch):
        """True for a page of a run cut short that still waits for the retire port, or whose
        retire or fetch is recent. Pages queue for the port, so a whole filled page can wait long."""
        if self.open_end_fs is None:
            return False
        return not fetch.retired or self.in_flight(fetch.last_retire)

    def finish(self):
        for fetch in self.fetch_of_page.values():
            missing = LINES - len(fetch.retired)
            if self.page_in_flight(fetch):
                self.counts["lines_in_flight"] += missing
                continue
            self.counts["lines_lost"] += missing
            self.fail("lines", f"page {fetch.page:010x} in slot {fetch.slot} lost {missing} lines: "
                               f"{len(fetch.filled)} filled, {len(fetch.retired)} retired by the end")
        live_gets = [tag for tag, fetch in self.gets_open.items() if not fetch.cut and not self.in_flight(fetch.start)]
        if live_gets:
            self.fail("lines", f"{len(live_gets)} gets never filled")
        unanswered = [tag for tag, (_, _, time) in self.outstanding.items() if not self.in_flight(time)]
        if unanswered:
            self.fail("host", f"{len(unanswered)} host requests never answered")
        if self.counts["pages_retired"] == 0:
            self.fail("lines", "no page retired in the log")

        # Per slot
        with open(self.report_path, "w") as report:
            report.write("slot  fetches  lines_filled  lines_retired  cut_by_reset\n")
            per_slot = defaultdict(lambda: [0, 0, 0, 0])
            for fetch in self.fetches:
                row = per_slot[fetch.slot]
                row[0] += 1
                row[1] += len(fetch.filled)
                row[2] += len(fetch.retired)
                row[3] += int(fetch.cut)
            for slot in sorted(per_slot):
                report.write("{:4d}  {:7d}  {:12d}  {:13d}  {:12d}\n".format(slot, *per_slot[slot]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--slots", default="/dev/null", help="file for the per-slot table")
    parser.add_argument("--name", default="mode_switch", help="label of the PASS, FAIL and FIGURE lines")
    parser.add_argument("--open-end-ns", type=float,
                        help="the run was cut short: pages, gets and requests younger than this are in flight")
    args = parser.parse_args()
    name = args.name

    check = Check(args.slots, None if args.open_end_ns is None else round(args.open_end_ns * 1e6))
    handlers = {
        "clock": lambda t, f: check.on_clock(t, f[0]),
        "select": lambda t, f: check.on_select(t, f[0]),
        "reset": lambda t, f: check.on_reset(t, f[0], f[1]),
        "get": lambda t, f: check.on_get(t, int(f[0], 16), f[1] == "1", int(f[2], 16)),
        "fill": lambda t, f: check.on_fill(t, int(f[0], 16), f[1]),
        "retire": lambda t, f: check.on_retire(t, int(f[0], 16), f[1] == "1", f[2]),
        "request": lambda t, f: check.on_request(t, int(f[0], 16), int(f[1]), int(f[2], 16)),
        "snoop": lambda t, f: check.on_snoop(t, int(f[0], 16), int(f[1], 16)),
        "response": lambda t, f: check.on_response(t, int(f[0], 16), int(f[1]), f[2]),
    }
    try:
        with open(args.log) as log:
            for number, line in enumerate(log, 1):
                if not line.startswith("MS "):
                    continue
                fields = line.split()
                handler = handlers.get(fields[1])
                if handler is None:
                    raise ValueError(f"line {number}: unknown event {fields[1]}")
                try:
                    check.last_time = max(check.last_time, int(fields[2]))
                    handler(int(fields[2]), fields[3:])
                except (IndexError, ValueError) as error:
                    raise ValueError(f"line {number} not understood: {line.strip()}") from error
    except (OSError, ValueError) as error:
        print(f"FAIL {name}: {error}")
        return 1

    check.pulses()
    if "pulses" in check.failures and not hasattr(check, "results"):
        print(f"FAIL {name} pulses: no clk_core edges in the log")
        return 1
    check.switches()
    check.finish()

    r = check.results
    c = check.counts
    print(f"FIGURE {name}_pulse_min_high_ps {r['min_high']:.1f}")
    print(f"FIGURE {name}_pulse_min_low_ps {r['min_low']:.1f}")
    print(f"FIGURE {name}_longest_low_ps {r['longest_low']:.1f}")
    print(f"FIGURE {name}_core_period_fast_ps {r['fast_period']:.1f}")
    print(f"FIGURE {name}_core_period_slow_ps {r['slow_period']:.1f}")
    print(f"FIGURE {name}_switches {r['select_changes']}")
    for phases, label in (("switch", "switch_min"), ("steady_high", "steady_min_high"),
                          ("steady_low", "steady_min_low")):
        values = check.window_phases[phases]
        print(f"FIGURE {name}_pulse_{label}_ps {min(values):.1f}" if values else
              f"FIGURE {name}_pulse_{label}_ps none")
    for count in ("gets", "fills", "fills_stale", "retire_lines", "pages_retired", "fetches_cut", "requests",
                  "snoops", "responses", "reads_answered", "host_discarded", "lines_lost", "lines_duplicated",
                  "lines_in_flight"):
        print(f"FIGURE {name}_{count} {c[count]}")

    messages = {
        "pulses": f"{r['high_count']} high and {r['low_count']} low phases, none under {HALF_FAST_PS} ps",
        "clocks": f"clk_core at {r['fast_period']:.1f} ps on clk_fast and {r['slow_period']:.1f} ps on clk_slow",
        "switches": f"{r['select_changes']} select changes, each seen as a source change at clk_core",
        "lines": f"{c['fills']} fills and {c['retire_lines']} retire lines, {c['pages_retired']} whole pages, "
                 f"no line lost or duplicated" +
                 (f", {c['lines_in_flight']} lines in flight at the end" if args.open_end_ns is not None else ""),
        "host": f"{c['requests'] + c['snoops']} requests and snoops, each answered once or discarded by a reset",
    }
    status = 0
    for kind, message in messages.items():
        if check.failures[kind]:
            status = 1
            for text in check.failures[kind][:10]:
                print(f"FAIL {name} {kind}: {text}")
            if len(check.failures[kind]) > 10:
                print(f"FAIL {name} {kind}: {len(check.failures[kind]) - 10} more")
        else:
            print(f"PASS {name} {kind}: {message}")
    return status


if __name__ == "__main__":
    sys.exit(main())
