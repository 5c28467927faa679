import os
import re
import sys


def tree(build):
    path = os.path.join(build, 'logs/asap7/furling_lwc/base/4_1_cts.log')
    clocks = {}
    clock = None
    with open(path) as log:
        for line in log:
            match = re.search(r'Clock net "(\w+)" has \d+ sinks', line)
            if match:
                clock = match.group(1)
            match = re.search(r'Created (\d+) clock buffers', line)
            if match and clock:
                clocks[clock] = [int(match.group(1))]
            match = re.search(r'largest slew at a register ([\d.]+) ps', line)
            if match and clock:
                clocks[clock].append(float(match.group(1)))
    return clocks


def timing(build):
    path = os.path.join(build, 'reports/asap7/furling_lwc/base/5_grt_timing.txt')
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r'\S+: (setup|hold) +(\w+) +(\w+) +WNS +(-?[\d.]+)', line)
            if match:
                figures[(match.group(1), match.group(3))] = float(match.group(4))
            match = re.match(r'\S+: clock (\w+) .*latency +(-?[\d.]+) to +(-?[\d.]+) ps, mean +[\d.]+, spread +([\d.]+)', line)
            if match:
                figures[('clock', match.group(1))] = (float(match.group(2)), float(match.group(3)), float(match.group(4)))
    return figures


def main():
    header = ['Build', 'Buffers core_pll / pclk', 'Slew at registers (ps)', 'core_pll at grt (ps)',
              'pclk at grt (ps)', 'pclk spread (ps)', 'FULL setup core_pll (ps)', 'Hold, worst (ps)']
    rows = []
    for build in sys.argv[1:]:
        clocks, figures = tree(build), timing(build)
        core, pclk = figures[('clock', 'core_pll')], figures[('clock', 'pclk')]
        hold = min(value for key, value in figures.items() if key[0] == 'hold')
        rows.append([os.path.basename(build.rstrip('/')),
                     f"{clocks['core_pll'][0]:,} / {clocks['pclk'][0]:,}",
                     f"{clocks['core_pll'][1]:.1f} / {clocks['pclk'][1]:.1f}",
                     f'{core[0]:.1f} to {core[1]:.1f}', f'{pclk[0]:.1f} to {pclk[1]:.1f}', f'{pclk[2]:.1f}',
                     f"{figures[('setup', 'core_pll')]:+.1f}", f'{hold:+.1f}'])
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    print(rule)
    print('  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == '__main__':
    main()
