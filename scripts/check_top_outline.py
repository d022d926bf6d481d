#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ASPECT = 1.5
ASPECT_TOLERANCE = 0.03
CHANNEL_LIMIT_UM = 12.0

# The partition abstracts are stood in for by their die sizes from the plan's outline table, so the
# top's outline script runs without any built view.
STUB = r"""
namespace eval ord {
  proc get_db { } { return ::outline_db }
  proc dbu_to_microns { value } { return [expr { $value / 1000.0 }] }
}
namespace eval utl {
  proc error { tool id message } { puts stderr "$tool-$id $message"; exit 2 }
  proc info { tool id message } { }
}
proc ::outline_db { method name } {
  if { ![info exists ::sizes($name)] } { return NULL }
  lassign $::sizes($name) width height
  proc ::outline_master_$name { method } [list if { $method == "getWidth" } \
    [list return [expr { round($width * 1000) }]] else [list return [expr { round($height * 1000) }]]]
  return ::outline_master_$name
}
"""


def plan_dies():
    text = (ROOT / "doc" / "plan.rst").read_text()
    dies = {}
    for level in ("drp_slice", "drp_switch"):
        found = re.search(rf"\* - ``{level}``\s*\n\s*- [^\n]*\n\s*- ([0-9.]+) x ([0-9.]+) um", text)
        if not found:
            raise SystemExit(f"FAIL: the plan's outline table gives no die for {level}")
        dies[level] = (float(found.group(1)), float(found.group(2)))
    return dies


def evaluate(outline_script, dies):
    script = STUB
    for level, (width, height) in dies.items():
        script += f"set ::sizes({level}) {{{width} {height}}}\n"
    script += f"set ::outline_script {{{outline_script}}}\n"
    script += """
if { [catch {
  source $::outline_script
  set outline [top_outline]
  puts "die [dict get $outline die_width] [dict get $outline die_height]"
  dict for {name place} [dict get $outline places] { puts "place $name $place" }
  dict for {name box} [dict get $outline channels] { puts "channel $name $box" }
} message] } {
  puts stderr $message
  exit 2
}
"""
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"FAIL: the outline script did not run: {result.stderr.strip()}")
    die = None
    places = {}
    channels = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["die"]:
            die = (float(words[1]), float(words[2]))
        elif words[:1] == ["place"]:
            places[words[1]] = (float(words[2]), float(words[3]), words[4])
        elif words[:1] == ["channel"]:
            channels[words[1]] = tuple(float(word) for word in words[2:6])
        else:
            raise SystemExit(f"FAIL: unparsed line from the outline script: {line}")
    if die is None or len(places) != 5 or len(channels) != 4:
        raise SystemExit("FAIL: the outline script gave no die, five partitions and four channels")
    return die, places, channels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", default=str(ROOT / "flow" / "civet_drp" / "outline.tcl"))
    args = parser.parse_args()

    dies = plan_dies()
    (width, height), places, channels = evaluate(args.outline, dies)
    failures = []

    aspect = width / height
    print(f"civet_drp: die {width:.3f} x {height:.3f} um, aspect {aspect:.3f}")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        failures.append(f"aspect {aspect:.3f} is more than 3% from {ASPECT}")

    masters = {"u_switch": "drp_switch"}
    for name, (x, y, orientation) in sorted(places.items()):
        part_width, part_height = dies[masters.get(name, "drp_slice")]
        if x < 0 or y < 0 or x + part_width > width + 1e-6 or y + part_height > height + 1e-6:
            failures.append(f"{name} at {x:.3f} {y:.3f} leaves the die")
    for name, (x_low, y_low, x_high, y_high) in sorted(channels.items()):
        across = min(x_high - x_low, y_high - y_low)
        print(f"civet_drp: channel {name} {across:.3f} um across")
        if across > CHANNEL_LIMIT_UM + 1e-6:
            failures.append(f"channel {name} is {across:.3f} um across, over {CHANNEL_LIMIT_UM:.0f} um")

    for failure in failures:
        print(f"OUTLINE CHECK FAIL: {failure}")
    if failures:
        return 1
    print("OUTLINE CHECK PASS: civet_drp")
    return 0


sys.exit(main())
