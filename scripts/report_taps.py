#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_taps.py : supply taps, grid layers and peak compare activity
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

import check_current_density as density

CHANNELS  = 2
ROWS      = 1024
REGISTERS = ("equal", "match")
ACTIVITY  = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
ROW_PIN   = re.compile(r"channel\[(\d+)\]\.unit\.encoder\.array\.segment_block\[(\d+)\]\.row_block\[(\d+)\]"
                       r"\.row\.(\w+)\$_DFF_P_\.Q")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Peak window
# ----------------------------------------------------------------------------
def number(pattern, text, source):
    found = re.search(pattern, text, re.M)
    if not found:
        raise InputError(f"{source}: no match for {pattern}")
    return float(found.group(1))


def peak_window(folder):
    """Bench peak window, the window of the toggle counts and the clk_core period."""
    path = Path(folder, "run.log")
    log = path.read_text()
    start = number(r"^FIGURE peak_start_ns (\S+)$", log, path)
    end = number(r"^FIGURE peak_end_ns (\S+)$", log, path)
    period = number(r"clk_core (\S+) ns", log, path)
    if "BENCH PASS" not in log:
        raise InputError(f"{path}: the bench did not pass")

    path = Path(folder, "run.log.cmd")
    command = path.read_text()
    first = number(r"\+so_from_ns=(\S+)", command, path)
    last = number(r"\+so_to_ns=(\S+)", command, path)
    if abs(first - start) > 0.001 or abs(last - end) > 0.001:
        raise InputError(f"counts cover {first} to {last} ns, the bench's peak window is {start} to {end} ns")
    cycles = (last - first) / period
    if abs(cycles - round(cycles)) > 0.001:
        raise InputError(f"the window of {last - first:.3f} ns is no whole number of {period} ns cycles")
    return first, last, period, round(cycles)


# ----------------------------------------------------------------------------
# Compare registers
# ----------------------------------------------------------------------------
def row_toggles(path, window_ns):
    """Toggles within the window of each row's compare registers, by channel and register."""
    toggles = {}
    with open(path) as stream:
        for line in stream:
            if "row_block" not in line or "$_DFF_P_.Q)" not in line.replace("\\", ""):
                continue
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                raise InputError(f"{path}: cannot parse '{line.strip()[:120]}'")
            pin = ROW_PIN.fullmatch(found.group(1).replace("\\", ""))
            if not pin or pin.group(4) not in REGISTERS:
                continue

            # The rates are toggles over the counting window, printed to six digits.
            count = float(found.group(2)) * window_ns * 1e-9
            if abs(count - round(count)) > 0.01:
                raise InputError(f"{path}: rate {found.group(2)} of {found.group(1)} is no whole count over the window")
            channel, segment, index, register = int(pin.group(1)), int(pin.group(2)), int(pin.group(3)), pin.group(4)
            key = (channel, register, 32 * segment + index)
            if key in toggles:
                raise InputError(f"{path}: {found.group(1)} is listed twice")
            toggles[key] = round(count)

    for channel in range(CHANNELS):
        for register in REGISTERS:
            rows = [key for key in toggles if key[:2] == (channel, register)]
            if len(rows) != ROWS or {key[2] for key in rows} != set(range(ROWS)):
                raise InputError(f"{path}: channel {channel} has {len(rows)} {register} registers, not rows 0 to {ROWS - 1}")
    return toggles


def activity_table(folder):
    first, last, period, cycles = peak_window(folder)
    toggles = row_toggles(Path(folder, "activity.tcl"), last - first)

    print(f"Compare registers of the match rows in the peak window, {first:.3f} to {last:.3f} ns")
    print(f"({cycles} clk_core cycles of {period:g} ns), from the sign-off activity of the routed")
    print("netlist. The mean toggles per cycle of a register is also the share of rows whose")
    print("register toggles in an average cycle of the window.")
    print()
    print(f"{'channel':<8} {'register':<15} {'rows':>6} {'toggled':>8} {'every cycle':>12} {'toggles per cycle':>18}")
    groups = [(str(channel), (channel,), (register,)) for channel in range(CHANNELS) for register in REGISTERS]
    groups += [("both", tuple(range(CHANNELS)), (register,)) for register in REGISTERS]
    groups += [("both", tuple(range(CHANNELS)), REGISTERS)]
    for label, channels, registers in groups:
        counts = [count for (channel, register, _), count in toggles.items() if channel in channels and register in registers]
        print(f"{label:<8} {' and '.join(registers):<15} {len(counts):>6} {sum(1 for count in counts if count):>8} "
              f"{sum(1 for count in counts if count == cycles):>12} {sum(counts) / len(counts) / cycles:>18.3f}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Report the supply taps, the grid layers and the peak compare activity.")
    density.add_arguments(parser)
    parser.add_argument("--activity", default="build/signoff/activity", help="folder of the sign-off activity run")
    args = parser.parse_args()

    faults = density.run(args)
    print()
    try:
        activity_table(args.activity)
    except (OSError, InputError, ValueError) as error:
        faults.append(f"cannot report the compare activity: {error}")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("tap report", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
