#!/usr/bin/env python3
"""Rebase the ECO model and bench patches

Usage: rebase_eco.py REPO WORK

The case files in the bench patches are generated, so each ECO's code hunks
are applied to a copy of the level below it, its generator writes the cases
there, and each patch is written again over its own files into WORK/eco1 and
WORK/eco2.
"""
import os, re, shutil, subprocess, sys

repo, work = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])

def split(text):
    parts = re.split(r'(?m)^(?=--- (?:a/|/dev/null))', text)
    out = []
    for part in parts:
        m = re.search(r'(?m)^\+\+\+ b/(\S+)', part)
        if m:
            out.append((m.group(1), part))
        elif part.strip():
            raise SystemExit("rebase_eco: unparsed text in patch")
    return out

def apply(tree, text):
    subprocess.run(["patch", "-s", "-p1", "-d", tree, "--no-backup-if-mismatch"], input=text.encode(), check=True)

def diff(old, new, path):
    a, b = os.path.join(old, path), os.path.join(new, path)
    result = subprocess.run(["diff", "-uN", "--label", "a/" + path if os.path.exists(os.path.join(old, path)) else "/dev/null",
                             "--label", "b/" + path,
                             a if os.path.exists(a) else "/dev/null", b if os.path.exists(b) else "/dev/null"],
                            capture_output=True, text=True)
    if result.returncode > 1:
        raise SystemExit("rebase_eco: diff failed on " + path)
    return result.stdout

def level(name, below, out):
    if os.path.exists(out):
        shutil.rmtree(out)
    shutil.copytree(below, out, symlinks=True)
    files = {}
    for kind in ("rtl", "model", "bench"):
        text = open(os.path.join(repo, "eco", name, kind + ".patch")).read()
        parts = split(text)
        files[kind] = [path for path, _ in parts if not path.endswith(".hex")]
        if kind == "bench":
            files[kind] += [path for path, _ in parts if path.endswith(".hex")]
        code = "".join(part for path, part in parts if not path.endswith(".hex"))
        print("rebase_eco: %s: applying %s.patch (%d files)" % (name, kind, len(parts)), flush=True)
        apply(out, code)
    subprocess.run([sys.executable, "model/gen_cases.py"], cwd=out, check=True, stdout=subprocess.DEVNULL)
    cases = sorted(os.listdir(os.path.join(out, "tests", "cases")))
    changed = [os.path.join("tests", "cases", c) for c in cases if c.endswith(".hex")
               and diff(below, out, os.path.join("tests", "cases", c))]
    os.makedirs(os.path.join(work, name), exist_ok=True)
    for kind in ("model", "bench"):
        paths = [p for p in files[kind] if not p.endswith(".hex")]
        if kind == "bench":
            paths += changed
        text = "".join(diff(below, out, p) for p in paths)
        open(os.path.join(work, name, kind + ".patch"), "w").write(text)
        print("rebase_eco: %s: %s.patch over %s" % (name, kind, ", ".join(paths)), flush=True)

base = os.path.join(work, "base")
if os.path.exists(base):
    shutil.rmtree(base)
os.makedirs(base)
for d in ("rtl", "tb", "model", "tests", "sim"):
    shutil.copytree(os.path.join(repo, d), os.path.join(base, d), symlinks=True)
level("eco1", base, os.path.join(work, "tree_eco1"))
level("eco2", os.path.join(work, "tree_eco1"), os.path.join(work, "tree_eco2"))
