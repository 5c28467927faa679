import re
import sys

TOLERANCE = 0.5
NUMBER = re.compile(r'-?\d+(?:\.\d+)?')


def summary(path):
    lines = {}
    with open(path) as report:
        for line in report:
            match = re.match(r'\S+: ((?:setup|hold|clock) +\S+(?: +\S+)?)', line)
            if not match:
                continue
            body = line.split(':', 1)[1]
            key = ' '.join(match.group(1).split()[:3 if match.group(1).startswith(('setup', 'hold')) else 2])
            lines[key] = [float(value) for value in NUMBER.findall(body.split(key.split()[-1], 1)[1])]
    return lines


def main():
    stage, fresh = summary(sys.argv[1]), summary(sys.argv[2])
    if not stage or set(stage) != set(fresh):
        print(f'spread: the reports cover different lines: {sorted(set(stage) ^ set(fresh))}')
        return 1
    worst = 0.0
    for key in sorted(stage):
        deltas = [abs(a - b) for a, b in zip(stage[key], fresh[key])]
        worst = max([worst] + deltas)
        if len(stage[key]) != len(fresh[key]) or any(delta > TOLERANCE for delta in deltas):
            print(f'spread: {key}: stage {stage[key]} against fresh {fresh[key]}')
    verdict = 'PASS' if worst <= TOLERANCE else 'FAIL'
    print(f'{verdict} stage report against a fresh read: {len(stage)} lines, largest difference {worst:.1f}')
    return 0 if verdict == 'PASS' else 1


if __name__ == '__main__':
    sys.exit(main())
