#!/usr/bin/env python3
"""Every section cited by title in the repository must exist in the cited document."""

import re
import subprocess
import sys
from pathlib import Path

# DOCUMENTS
DOCUMENTS = {
    "specification": "doc/spec.rst",
    "interface": "doc/interface.rst",
    "integration notes": "doc/integration.rst",
    "design review": "doc/design_review.rst",
    "sign-off notes": "doc/signoff_notes.rst",
    "readme": "README.rst",
    "tools readme": "tools/README.rst",
}
UNDERLINE = re.compile(r"^([=\-^~\"'`#*+])\1{3,}\s*$")
CITATION = re.compile(r"\bsections? (?=[A-Z`])")
RUN_RECORD = re.compile(r"run record (r\d\d), $")
NAMED = re.compile(r"(specification|interface|integration notes|design review|sign-off notes|README|tools README), $", re.I)
COMMENT = re.compile(r"^\s*(#+|//+|--|\*|;+)\s?")


def headings(path):
    lines = path.read_text().splitlines()
    found = []
    for index in range(1, len(lines)):
        text = lines[index - 1].strip()
        if text and UNDERLINE.match(lines[index]) and len(lines[index].strip()) >= len(text):
            found.append(" ".join(text.split()))
    return found


def flatten(path):
    text = path.read_text(errors="replace")
    if path.suffix != ".rst":
        text = "\n".join(COMMENT.sub("", line) for line in text.splitlines())
    return " ".join(text.split())


def match_heading(rest, titles):
    best = None
    for title in titles:
        for form in (title, title.replace("``", "")):
            if rest.startswith(form) and (len(rest) == len(form) or not rest[len(form)].isalnum()):
                if best is None or len(form) > len(best):
                    best = form
    return best


def main(root):
    root = Path(root)
    files = subprocess.run(["git", "-C", str(root), "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    files = [root / name for name in files if Path(name).suffix in {".rst", ".tcl", ".mk", ".py", ".sh", ".sv", ".sdc", ".toml", ".m", ""}]
    cache = {}
    citations = 0
    faults = 0
    for path in files:
        if not path.is_file() or path.name in ("doc_sections.py", "doc_sections_test.sh"):
            continue
        text = flatten(path)
        for hit in CITATION.finditer(text):
            before = text[max(0, hit.start() - 40):hit.start()]
            run = RUN_RECORD.search(before)
            named = NAMED.search(before)
            if run:
                targets = sorted(root.glob(f"runs/{run.group(1)}_*.rst"))
                label = f"run record {run.group(1)}"
            elif named:
                targets = [root / DOCUMENTS[named.group(1).lower()]]
                label = named.group(1)
            else:
                targets = [path]
                label = "this document"
            if len(targets) != 1 or not targets[0].is_file():
                print(f"FAIL {path.relative_to(root)}: {label} does not exist")
                faults += 1
                continue
            key = targets[0]
            if key not in cache:
                cache[key] = headings(key)
            rest = text[hit.end():]
            while True:
                citations += 1
                title = match_heading(rest, cache[key])
                if title is None:
                    print(f"FAIL {path.relative_to(root)}: {label}, section '{rest[:50]}...' has no such heading")
                    faults += 1
                    break
                rest = rest[len(title):]
                if not rest.startswith(" and "):
                    break
                following = rest[len(" and "):]
                if not following[:1].isupper():
                    break
                rest = following
    if citations == 0:
        print("FAIL no section citation found")
        return 1
    if faults:
        print(f"FAIL {faults} of {citations} section citations")
        return 1
    print(f"PASS {citations} section citations name existing headings")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "."))
