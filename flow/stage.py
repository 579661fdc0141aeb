import argparse
import hashlib
import json
import mmap
import os
import re
import struct
import subprocess
import sys
import tempfile
import time
from pathlib import Path

SKIPPED = {"__pycache__"}


def digest_file(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


# write times
# a GDS BGNLIB or BGNSTR record holds twelve 16-bit date fields, and a SPEF header holds a *DATE line
GDS_DATED = {0x0102, 0x0502}
SPEF_HEADER = {b"*SPEF", b"*DESIGN", b"*DATE", b"*VENDOR", b"*PROGRAM", b"*VERSION", b"*DESIGN_FLOW", b"*DIVIDER",
               b"*DELIMITER", b"*BUS_DELIMITER", b"*T_UNIT", b"*C_UNIT", b"*R_UNIT", b"*L_UNIT"}
SPEF_DATE = re.compile(rb'^(\s*\*DATE\s+")[^"\r\n]*(")')


def spans(data, start, end):
    for position in range(start, end, 1 << 20):
        yield data[position:min(position + (1 << 20), end)]


def gds_chunks(data):
    position = 0
    start = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, position)
        if length < 4 or position + length > len(data):
            break
        if kind in GDS_DATED:
            yield from spans(data, start, position + 4)
            yield bytes(length - 4)
            start = position + length
        position += length
    yield from spans(data, start, len(data))


def spef_chunks(data):
    position = 0
    while position < len(data):
        end = data.find(b"\n", position)
        end = len(data) if end < 0 else end + 1
        line = data[position:end]
        words = line.split()
        if words and not words[0].startswith(b"//"):
            if words[0] not in SPEF_HEADER:
                break
            if words[0] == b"*DATE":
                yield data[:position]
                yield SPEF_DATE.sub(rb"\1\2", line)
                yield from spans(data, end, len(data))
                return
        position = end
    yield from spans(data, 0, len(data))


def digest_chunks(path, chunks):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        if os.fstat(handle.fileno()).st_size == 0:
            return hasher.hexdigest()
        with mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
            for chunk in chunks(data):
                hasher.update(chunk)
    return hasher.hexdigest()


# a rewritten GDS or SPEF differs from the one before in its write time alone, so that time is left out of its key.
# Files inside an input folder keep the plain digest, which leaves the synthesis key over the platform as it was.
def digest_input(path):
    suffix = Path(path).suffix.lower()
    if suffix == ".gds":
        return digest_chunks(path, gds_chunks)
    if suffix == ".spef":
        return digest_chunks(path, spef_chunks)
    return digest_file(path)


def digest_tree(path):
    hasher = hashlib.sha256()
    for folder, folders, files in os.walk(path, followlinks=True):
        folders[:] = sorted(name for name in folders if name not in SKIPPED)
        for name in sorted(files):
            if name.endswith(".pyc"):
                continue
            file = Path(folder, name)
            hasher.update(f"{file.relative_to(path)} {digest_file(file)}\n".encode())
    return hasher.hexdigest()


def digest_text(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Stage:
    def __init__(self, args):
        self.name = args.stage
        # a step outside the stage order, such as a view, depends on the content of its inputs alone
        self.order = args.order.split()
        if self.order and self.name not in self.order:
            sys.exit(f"stage {self.name}: not in the stage order {self.order}")
        index = self.order.index(self.name) if self.order else 0
        self.earlier = self.order[:index]
        self.later = self.order[index:] or [self.name]
        self.keys = Path(args.keys)
        self.root = os.getcwd()
        self.flow_home = os.path.abspath(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        self.inputs = args.inputs.split()
        self.results = args.results.split()
        self.command = args.command
        self.probes = args.probe

    # paths in keys are written without the checkout's own location, so a fresh clone elsewhere matches
    def portable(self, text):
        return text.replace(self.flow_home + "/", "$FLOW_HOME/").replace(self.root + "/", "")

    def key_file(self, name):
        return self.keys / f"{name}.key"

    def stored(self, name):
        try:
            return json.loads(self.key_file(name).read_text())
        except (OSError, ValueError):
            return None

    def fingerprint(self):
        inputs = {}
        for path in self.inputs:
            if os.path.isdir(path):
                inputs[self.portable(os.path.abspath(path)) + "/"] = digest_tree(path)
            elif os.path.isfile(path):
                inputs[self.portable(os.path.abspath(path))] = digest_input(path)
            else:
                sys.exit(f"stage {self.name}: input {path} is missing")
        probes = {}
        for probe in self.probes:
            run = subprocess.run(probe, shell=True, capture_output=True, text=True)
            if run.returncode != 0:
                sys.exit(f"stage {self.name}: '{probe}' failed:\n{run.stdout}{run.stderr}")
            probes[probe] = digest_text(run.stdout + run.stderr)
        previous = None
        if self.earlier:
            record = self.stored(self.earlier[-1])
            if record is None:
                sys.exit(f"stage {self.name}: stage {self.earlier[-1]} has no key, so it has not finished")
            previous = record["key"]
        fingerprint = {"stage": self.name, "command": self.portable(self.command), "inputs": inputs,
                       "probes": probes, "previous": previous}
        return digest_text(json.dumps(fingerprint, sort_keys=True)), fingerprint

    def missing_results(self):
        return [path for path in self.results if not os.path.isfile(path) or os.path.getsize(path) == 0]

    def reason(self, record, fingerprint):
        if record is None:
            return "no key (not run, failed, stopped or cleared by an earlier stage)"
        changed = sorted(name for name in set(record["inputs"]) | set(fingerprint["inputs"])
                         if record["inputs"].get(name) != fingerprint["inputs"].get(name))
        if changed:
            shown = ", ".join(changed[:4]) + (f" and {len(changed) - 4} more" if len(changed) > 4 else "")
            return f"changed {shown}"
        if record.get("previous") != fingerprint["previous"]:
            return f"stage {self.earlier[-1]} changed"
        if record.get("command") != fingerprint["command"]:
            return "command changed"
        if record.get("probes") != fingerprint["probes"]:
            return "tool version changed"
        return "results missing: " + " ".join(self.portable(path) for path in self.missing_results())

    def prepare(self):
        for name in self.later:
            self.key_file(name).unlink(missing_ok=True)

        # ORFS judges by date, so the earlier results are dated in stage order
        stamp = time.time_ns()
        for name in self.earlier:
            record = self.stored(name) or {"results": []}
            for path in record["results"]:
                path = path.replace("$FLOW_HOME/", self.flow_home + "/")
                if os.path.exists(path):
                    os.utime(path, ns=(stamp, stamp))
                    stamp += 1_000_000

        for path in self.results:
            Path(path).unlink(missing_ok=True)

    def run(self):
        key, fingerprint = self.fingerprint()
        record = self.stored(self.name)
        if record is not None and record.get("key") == key and not self.missing_results():
            print(f"stage {self.name}: unchanged, key {key[:12]}, skipped", flush=True)
            return 0

        print(f"stage {self.name}: runs, {self.reason(record, fingerprint)}", flush=True)
        self.prepare()
        print(self.command, flush=True)

        # make exports the variables set on its command line, which the key does not cover, so they are
        # dropped and ORFS sees only the stage's own command line. Without MAKEFLAGS it runs one step at a time.
        overrides = os.environ.get("MAKEFLAGS", "").partition(" -- ")[2]
        hidden = {"MAKEFLAGS", "MFLAGS"} | {word.partition("=")[0] for word in re.split(r"(?<!\\) ", overrides) if "=" in word}
        environment = {name: value for name, value in os.environ.items() if name not in hidden}
        start = time.monotonic()
        status = subprocess.run(["bash", "-o", "pipefail", "-c", self.command], env=environment).returncode
        minutes, seconds = divmod(round(time.monotonic() - start), 60)
        if status != 0:
            print(f"stage {self.name}: FAILED with exit {status} after {minutes}:{seconds:02d}, no key written", flush=True)
            return status

        # ORFS pipes some steps through tee and loses their exit status, so the results must be there too
        missing = self.missing_results()
        if missing:
            print(f"stage {self.name}: FAILED after {minutes}:{seconds:02d}, missing or empty: "
                  + " ".join(self.portable(path) for path in missing), flush=True)
            return 1

        record = dict(fingerprint, key=key, previous_stage=self.earlier[-1] if self.earlier else None,
                      results=[self.portable(os.path.abspath(path)) for path in self.results],
                      seconds=round(time.monotonic() - start))
        self.keys.mkdir(parents=True, exist_ok=True)
        partial = self.key_file(self.name).with_suffix(".partial")
        partial.write_text(json.dumps(record, indent=1, sort_keys=True) + "\n")
        os.replace(partial, self.key_file(self.name))
        print(f"stage {self.name}: finished in {minutes}:{seconds:02d}, key {key[:12]}", flush=True)
        return 0


# self-test of the write-time normalisation
def gds_record(kind, payload=b""):
    return struct.pack(">HH", 4 + len(payload), kind) + payload


def gds_sample(stamp):
    dates = struct.pack(">12h", *stamp)
    return b"".join([
        gds_record(0x0002, struct.pack(">h", 600)),
        gds_record(0x0102, dates),
        gds_record(0x0206, b"micromesh_bounds"),
        gds_record(0x0305, bytes.fromhex("3e4189374bc6a7f0 3944b82fa09b5a54")),
        gds_record(0x0502, dates),
        gds_record(0x0606, b"BUFx2_ASAP7_75t_R"),
        gds_record(0x0800), gds_record(0x0D02, struct.pack(">h", 19)), gds_record(0x0E02, struct.pack(">h", 0)),
        gds_record(0x1003, struct.pack(">10i", 0, 0, 270, 0, 270, 270, 0, 270, 0, 0)), gds_record(0x1100),
        gds_record(0x0700),
        gds_record(0x0502, dates),
        gds_record(0x0606, b"micromesh_bounds"),
        gds_record(0x0A00), gds_record(0x1206, b"BUFx2_ASAP7_75t_R"),
        gds_record(0x1003, struct.pack(">2i", 1080, 2160)), gds_record(0x1100),
        gds_record(0x0700),
        gds_record(0x0400),
    ]) + bytes(6)


def spef_sample(stamp):
    return (
        "*SPEF \"ieee 1481-1999\"\n"
        "*DESIGN \"micromesh_bounds\"\n"
        f"*DATE \"{stamp}\"\n"
        "*VENDOR \"The OpenROAD Project\"\n"
        "*DIVIDER /\n"
        "*T_UNIT 1 NS\n"
        "\n"
        "*NAME_MAP\n"
        "*1 scan_in_9\n"
        "\n"
        "*D_NET *1 0.0021\n"
        "*CONN\n"
        "*I scan_in_buffer_9:Y O\n"
        "*DATE \"not a header\"\n"
        "*END\n"
    ).encode()


def date_spans(data, kind):
    if kind == "gds":
        found = []
        position = 0
        while position < len(data) - 6:
            length, record = struct.unpack_from(">HH", data, position)
            if length < 4:
                break
            if record in GDS_DATED:
                found.extend(range(position + 4, position + length))
            position += length
        return set(found)
    first = data.index(b"*DATE \"") + len(b"*DATE \"")
    return set(range(first, data.index(b"\"", first)))


def normalisation_faults(digest, kind):
    build = gds_sample if kind == "gds" else spef_sample
    stamps = ((2026, 12, 24, 19, 25, 20) * 2, (2027, 1, 2, 3, 4, 5, 2027, 1, 2, 3, 4, 6)) if kind == "gds" else \
        ("19:25:20 Thursday December 24, 2026", "03:04:05 Saturday January 02, 2027")
    base = build(stamps[0])
    faults = []
    with tempfile.TemporaryDirectory() as folder:
        def key(data):
            path = Path(folder, f"sample.{kind}")
            path.write_bytes(data)
            return digest(str(path))

        reference = key(base)
        if key(build(stamps[1])) != reference:
            faults.append("a new write time changes the key")
        dated = date_spans(base, kind)
        for first in sorted(dated):
            if first - 1 not in dated:
                last = first
                while last + 1 in dated:
                    last += 1
                header = 4 if kind == "gds" else len(b"*DATE \"")
                if key(base[:first - header] + base[last + 1 + (0 if kind == "gds" else 2):]) == reference:
                    faults.append(f"removing the dated record at {first - header} leaves the key as it was")
        for position in range(len(base)):
            changed = bytearray(base)
            inside = position in dated
            changed[position] = (ord("7") if base[position] != ord("7") else ord("8")) if inside else base[position] ^ 0x01
            same = key(bytes(changed)) == reference
            if inside and not same:
                faults.append(f"a date byte at {position} changes the key")
            if not inside and same:
                faults.append(f"byte {position} is left out of the key")
    return faults


def selftest():
    def raw(path):
        return digest_file(path)

    def whole_records(path):
        data = Path(path).read_bytes()
        kept, position = [], 0
        while position + 4 <= len(data):
            length, record = struct.unpack_from(">HH", data, position)
            if length < 4:
                break
            if record not in GDS_DATED:
                kept.append(data[position:position + length])
            position += length
        return hashlib.sha256(b"".join(kept) + data[position:]).hexdigest()

    def library_only(path):
        data = bytearray(Path(path).read_bytes())
        data[8:32] = bytes(24)
        return hashlib.sha256(data).hexdigest()

    def date_lines(path):
        return digest_text(re.sub(r'(?m)^\*DATE "[^"]*"', '*DATE ""', Path(path).read_text()))

    def header_strings(path):
        lines = Path(path).read_text().split("\n")
        return digest_text("\n".join(re.sub(r'"[^"]*"', '""', line) if index < 6 else line
                                     for index, line in enumerate(lines)))

    def no_date_line(path):
        return digest_text(re.sub(r'(?m)^\*DATE .*\n', "", Path(path).read_text(), count=1))

    cases = [("gds", digest_input, True), ("spef", digest_input, True),
             ("gds", raw, False), ("gds", whole_records, False), ("gds", library_only, False),
             ("spef", raw, False), ("spef", date_lines, False), ("spef", header_strings, False),
             ("spef", no_date_line, False)]
    ok = True
    for kind, digest, good in cases:
        faults = normalisation_faults(digest, kind)
        name = "the stage key" if good else f"a faulty key ({digest.__name__})"
        passed = not faults if good else bool(faults)
        ok &= passed
        shown = "; ".join(faults[:2]) + (f" and {len(faults) - 2} more" if len(faults) > 2 else "")
        print(f"{'pass' if passed else 'FAIL'}  {kind}: {name}: {shown or 'write time ignored, every other byte keyed'}")
    print(f"stage key selftest: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


def main():
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--keys", required=True)
    parser.add_argument("--order", default="")
    parser.add_argument("--inputs", default="")
    parser.add_argument("--results", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--probe", action="append", default=[])
    sys.exit(Stage(parser.parse_args()).run())


if __name__ == "__main__":
    main()
