import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SKIPPED = {"__pycache__"}


def digest_file(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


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
                inputs[self.portable(os.path.abspath(path))] = digest_file(path)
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


def main():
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
