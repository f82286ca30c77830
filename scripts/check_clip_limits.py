"""Compares the combiner's clip limits, as the RTL's case table writes them, with saturation
after the shift and rounding, for every 20-bit sum at every legal shift."""
import re
import sys

SUM_BITS = 20
SHIFTS = range(5)


def read_limits(path):
    text = open(path).read()
    table = text[text.index("case (shift_active)"):text.index("endcase")]
    limits = {}
    for match in re.finditer(r"(3'd(\d)|default):\s*begin\s*upper_limit\s*=\s*(-?)21'sd(\d+);\s*"
                             r"lower_limit\s*=\s*(-?)21'sd(\d+);", table.replace("\n", " ")):
        shift = int(match.group(2)) if match.group(2) else None
        upper = int(match.group(4)) * (-1 if match.group(3) else 1)
        lower = int(match.group(6)) * (-1 if match.group(5) else 1)
        limits[shift] = (upper, lower)
    if not limits:
        raise SystemExit(f"check_clip_limits: no limit table in {path}")
    return limits


def main():
    limits = read_limits(sys.argv[1])
    misses = 0
    for shift in SHIFTS:
        upper, lower = limits.get(shift, limits.get(None, (None, None)))
        if upper is None:
            print(f"FAIL shift {shift}: no limits")
            misses += 1
            continue
        half = 0 if shift == 0 else 1 << (shift - 1)
        wrong = 0
        for total in range(-(1 << (SUM_BITS - 1)), 1 << (SUM_BITS - 1)):
            scaled = (total + half) >> shift
            saturates = scaled > 32767 or scaled < -32768
            if saturates != (total >= upper or total < lower):
                wrong += 1
        print(f"{'PASS' if not wrong else 'FAIL'} shift {shift}: limits {upper} and {lower}, {wrong} sums differ")
        misses += bool(wrong)
    print("clip limits: PASS" if not misses else "clip limits: FAIL")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
