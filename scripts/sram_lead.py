#!/usr/bin/env python3
"""SRAM clock lead per the design review's item R12"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('report')
parser.add_argument('--min', type=float, default=30.0)
args = parser.parse_args()

text = open(args.report).read()
blocks = text.split('=== ')[1:]
if not blocks:
    print('sram-lead: FAIL no SRAM in the report')
    sys.exit(1)
launch_re = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+) [\^v] \S+/CLK \(', re.M)
capture_re = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+) [\^v] \S+u_macro/clk \(', re.M)
crpr_re = re.compile(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism', re.M)
slack_re = re.compile(r'^\s*(-?[\d.]+)\s+slack', re.M)
failed = False
for block in blocks:
    name = block.split('\n', 1)[0]
    paths = block.split('Startpoint:')[1:]
    leads = []
    slacks = []
    unread = 0
    for path in paths:
        parts = path.split('data arrival time')
        launch = launch_re.search(parts[0])
        capture = capture_re.search(parts[1]) if len(parts) > 1 else None
        slack = slack_re.search(path)
        if not launch or not capture or not slack:
            unread += 1
            continue
        crpr = crpr_re.search(parts[1])
        credit = -float(crpr.group(1)) if crpr else 0.0
        leads.append(float(launch.group(2)) - float(capture.group(2)) + credit)
        slacks.append(float(slack.group(1)))
    if not leads or unread:
        print(f'sram-lead: FAIL {name}: {len(leads)} paths read, {unread} not read')
        failed = True
        continue
    worst = slacks.index(min(slacks))
    under = sum(1 for lead in leads if lead < args.min)
    print(f'sram-lead: {name}: {len(leads)} hold paths, lead {min(leads):.1f} ps at least, '
          f'{leads[worst]:.1f} ps on the worst hold path ({slacks[worst]:.1f} ps of hold), '
          f'{under} paths under {args.min:g} ps')
    if under:
        failed = True
print('sram-lead: every path leads by at least %g ps' % args.min if not failed else 'sram-lead: lead under %g ps or paths not read' % args.min)
sys.exit(1 if failed else 0)
