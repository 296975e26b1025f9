#!/usr/bin/env python3
import re
import subprocess
import sys

INSTANCE = re.compile(r"^\s+(\S+)\s+(\\?\S+)\s+\($")
PIN = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
FLOP = re.compile(r"^\\u_pilot_prbs\.signs_q\[\d+\]_reg$")


def owner(lines, number):
    for index in range(number, -1, -1):
        match = INSTANCE.match(lines[index])
        if match:
            return match.group(2)
        if lines[index].strip().endswith(";"):
            break
    return None


def net(text):
    return text.strip().lstrip("\\").strip()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_diff.py BASE.v CHANGED.v")
    base = open(sys.argv[1]).read().splitlines()
    changed = open(sys.argv[2]).read().splitlines()

    if len(base) != len(changed):
        # Show where the netlists part, since a line-by-line comparison means nothing here.
        result = subprocess.run(["diff", sys.argv[1], sys.argv[2]], capture_output=True, text=True)
        print("\n".join(result.stdout.splitlines()[:20]))
        print(f"FAIL: {len(base)} lines in {sys.argv[1]}, {len(changed)} in {sys.argv[2]}")
        return 1

    faults = []
    rewired = []
    for number, (old, new) in enumerate(zip(base, changed)):
        if old == new:
            continue
        instance = owner(changed, number)
        old_pin = PIN.match(old)
        new_pin = PIN.match(new)
        where = f"line {number + 1}"
        if instance is None or old_pin is None or new_pin is None:
            faults.append(f"{where} is not a pin connection: '{old.strip()}' / '{new.strip()}'")
        elif not FLOP.match(instance):
            faults.append(f"{where}: {instance.lstrip(chr(92))} is not a u_pilot_prbs.signs_q flop")
        elif old_pin.group(1) != "D" or new_pin.group(1) != "D":
            faults.append(f"{where}: {instance.lstrip(chr(92))} pin {new_pin.group(1)} is not a D pin")
        else:
            rewired.append((instance.lstrip("\\"), net(old_pin.group(2)), net(new_pin.group(2))))

    for instance, old, new in rewired:
        print(f"{instance} D: {old} -> {new}")
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        return 1
    if not rewired:
        print("FAIL: no difference between the netlists")
        return 1
    if sorted(old for _, old, _ in rewired) != sorted(new for _, _, new in rewired):
        print("FAIL: the D pins do not take the same nets as before in another order")
        return 1
    print(f"SYNTH DIFF PASS: {len(base)} lines, {len(rewired)} differ, each the D pin of a u_pilot_prbs.signs_q flop")
    return 0


if __name__ == "__main__":
    sys.exit(main())
