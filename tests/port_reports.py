import re
import sys

runs = []
failures = 0
for argument in sys.argv[1:]:
    name, _, path = argument.partition('=')
    words = []
    passed = False
    failed = False
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.fullmatch(r'REPORT ([0-9a-f]{8})', line)
                if match:
                    words.append(match.group(1))
                elif line.startswith('REPORT'):
                    print(f"FAIL {name}: cannot read '{line}'")
                    failures += 1
                passed |= line == 'BENCH PASS'
                failed |= line.startswith('BENCH FAIL')
    except OSError as error:
        print(f"FAIL {name}: {error}")
        failures += 1
        continue
    if not passed or failed:
        print(f"FAIL {name}: the testbench did not pass ({path})")
        failures += 1
    if not words:
        print(f"FAIL {name}: no report words in {path}")
        failures += 1
    runs.append((name, words))
    print(f"{name}: {len(words)} report words")

if len(runs) < 2:
    print("FAIL fewer than two runs to compare")
    failures += 1
else:
    reference_name, reference = runs[0]
    for name, words in runs[1:]:
        for index in range(max(len(words), len(reference))):
            mine = words[index] if index < len(words) else 'missing'
            theirs = reference[index] if index < len(reference) else 'missing'
            if mine != theirs:
                print(f"FAIL {name}: report word {index} is {mine}, {reference_name} gives {theirs}")
                failures += 1
                break

if failures:
    print("port reports: FAIL")
    sys.exit(1)
print(f"port reports: PASS, {len(runs)} runs give the same {len(runs[0][1])} words")
