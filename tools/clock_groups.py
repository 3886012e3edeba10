#!/usr/bin/env python3
# ============================================================================
# clock_groups.py : clock arrival of each trunk tap against the top's mean
# ============================================================================
"""Summarise the arrival files of clock_arrivals.tcl for SS, TT and FF.

For each tap: sink count, and mean, least and greatest arrival against the
mean over the top's clk registers (reg_clk's taps have their own clock and
are shown against the same mean for reference). The bank registers are the
bank clock pins plus the least and greatest clock tree path of the bank's
model of that corner. Fails on a missing corner or an empty file.
"""
import re
import statistics
import sys
from pathlib import Path


def tree_paths(lib):
    text = Path(lib).read_text()
    values = [float(v) for v in re.findall(
        r'timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"', text)]
    if not values:
        sys.exit(f'clock_groups: no clock tree path in {lib}')
    return min(values), max(values)


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: clock_groups.py ARRIVALS_PREFIX BANK_VIEWS_DIR')
    prefix, views = sys.argv[1:]
    corners = ['SS', 'TT', 'FF']
    pins = {}
    for corner in corners:
        path = Path(f'{prefix}_{corner}.tsv')
        lines = path.read_text().splitlines() if path.exists() else []
        if not lines:
            sys.exit(f'clock_groups: no arrivals in {path}')
        for line in lines:
            pin, tap, arrival = line.split('\t')
            pins.setdefault(pin, {'tap': tap})[corner] = float(arrival)
    top = [p for p in pins.values() if p['tap'] != 'bank' and 'register_' not in p['tap']]
    if any(len(p) != 4 for p in pins.values()) or not top:
        sys.exit('clock_groups: the corners do not name the same pins')
    mean = {c: statistics.mean(p[c] for p in top) for c in corners}
    print('mean over %d clk registers: %s ps' % (len(top), ' / '.join('%.1f' % mean[c] for c in corners)))
    taps = sorted({p['tap'] for p in pins.values()})
    print('%-36s %5s  %s' % ('tap', 'sinks', '  '.join('%-24s' % f'{c} mean [least..greatest]' for c in corners)))
    for tap in taps:
        group = [p for p in pins.values() if p['tap'] == tap]
        cells = []
        for c in corners:
            values = [p[c] - mean[c] for p in group]
            cells.append('%+6.1f [%+6.1f..%+6.1f]' % (statistics.mean(values), min(values), max(values)))
        print('%-36s %5d  %s' % (tap, len(group), '  '.join(cells)))
    banks = [p for p in pins.values() if p['tap'] == 'bank']
    for c in corners:
        low, high = tree_paths(f'{views}/sfe_bank_{c}.lib')
        first = min(p[c] for p in banks) + low
        last = max(p[c] for p in banks) + high
        span = max(last, max(p[c] for p in top)) - min(first, min(p[c] for p in top))
        print('%s: bank registers %+.1f to %+.1f ps of the mean, all clk sinks spread %.1f ps'
              % (c, first - mean[c], last - mean[c], span))


if __name__ == '__main__':
    main()
