#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/unit/errors_clear
rtl=rtl/input_unit.sv
selftest=0

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --selftest) selftest=1; shift ;;
    *) echo "usage: $0 [--rtl FILE] [--selftest]" >&2; exit 2 ;;
  esac
done

if [ ! -f "$rtl" ]; then
  echo "no $rtl (run make eco-sources first)" >&2
  exit 2
fi

# a copy that does not build is an error, never a detected fault
run() {
  local name=$1
  local source=$2
  local directory="$out/$name"
  mkdir -p "$directory"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module errors_clear_tb -Mdir "$directory/obj" -o errors_clear_tb \
      tests/unit/errors_clear_tb.sv "$source" > "$directory/build.log" 2>&1; then
    echo "build of $source failed, see $directory/build.log" >&2
    exit 2
  fi
  timeout 60 "$directory/obj/errors_clear_tb" > "$directory/run.log" 2>&1 || true
  grep -q "^PASS" "$directory/run.log"
}

if [ "$selftest" -eq 0 ]; then
  if run bench "$rtl"; then
    grep "^PASS" "$out/bench/run.log"
    exit 0
  fi
  grep -v "^- " "$out/bench/run.log" | grep -v "^pass  " || true
  grep -q "^FAIL" "$out/bench/run.log" || echo "FAIL errors_clear: no result"
  exit 1
fi

# faulty copies, each with a single edit to the count registers
mkdir -p "$out/faulty"
python3 - "$rtl" "$out/faulty" <<'EOF'
import pathlib
import sys

source = pathlib.Path(sys.argv[1]).read_text()
target = pathlib.Path(sys.argv[2])
marker = "  // a clear restarts a count"
head, tail = source.split(marker)

edits = {
    "late_clear": [
        (marker, "  logic clear_malformed_late;\n  logic clear_dropped_late;\n\n"
                 "  always_ff @(posedge clk) begin\n"
                 "    clear_malformed_late <= clear_malformed;\n"
                 "    clear_dropped_late <= clear_dropped;\n"
                 "  end\n\n" + marker),
        ("reset || clear_malformed)", "reset || clear_malformed_late)"),
        ("reset || clear_dropped)", "reset || clear_dropped_late)"),
    ],
    "step_kept": [
        ("if (reset || clear_malformed)\n      malformed_count <= '0;",
         "if (reset)\n      malformed_count <= '0;\n"
         "    else if (clear_malformed)\n      malformed_count <= 16'(malformed_step);"),
        ("if (reset || clear_dropped)\n      dropped_count <= '0;",
         "if (reset)\n      dropped_count <= '0;\n"
         "    else if (clear_dropped)\n      dropped_count <= 16'(drop_step);"),
    ],
    "saturated_kept": [
        ("reset || clear_malformed)", "reset || clear_malformed && malformed_count != 16'hffff)"),
        ("reset || clear_dropped)", "reset || clear_dropped && dropped_count != 16'hffff)"),
    ],
    "crossed_clear": [
        ("reset || clear_malformed)", "reset || clear_malformed || clear_dropped)"),
        ("reset || clear_dropped)", "reset || clear_dropped || clear_malformed)"),
    ],
    "unregistered_step": [
        ("17'(malformed_step)", "17'(new_malformed)"),
        ("16'(malformed_step)", "16'(new_malformed)"),
        ("if (drop_step &&", "if (accept && drop &&"),
    ],
    "wrapping_count": [
        ("17'(malformed_count) + 17'(malformed_step) > 17'hffff", "1'b0"),
        (" && dropped_count != 16'hffff", ""),
    ],
}

for name, changes in edits.items():
    text = marker + tail
    for old, new in changes:
        if old not in text:
            sys.exit(f"{name}: '{old}' is not in the count registers")
        text = text.replace(old, new)
    (target / f"{name}.sv").write_text(head + text)
EOF

status=0
if run bench "$rtl"; then
  echo "pass  $rtl"
else
  echo "FAIL  $rtl does not pass"
  status=1
fi
grep "^pass  " "$out/bench/run.log" | cut -c7- | sort > "$out/checks.txt"

: > "$out/caught.txt"
for source in "$out"/faulty/*.sv; do
  name=$(basename "$source" .sv)
  if run "$name" "$source"; then
    echo "FAIL  $name passes"
    status=1
  else
    echo "pass  $name fails $(grep -c "^fail  " "$out/$name/run.log") checks"
    grep "^fail  " "$out/$name/run.log" | cut -c7- | sed 's/^/      /'
    grep "^fail  " "$out/$name/run.log" | cut -c7- >> "$out/caught.txt"
  fi
done

# every check must fail on at least one faulty copy
sort -u -o "$out/caught.txt" "$out/caught.txt"
missed=$(comm -23 "$out/checks.txt" "$out/caught.txt")
if [ -n "$missed" ]; then
  echo "FAIL  checks that no faulty copy fails:"
  echo "$missed" | sed 's/^/      /'
  status=1
fi

if [ "$status" -eq 0 ]; then
  echo "PASS errors_clear selftest"
else
  echo "FAIL errors_clear selftest"
fi
exit $status
