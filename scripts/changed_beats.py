#!/usr/bin/env python3
import re
import sys
from pathlib import Path


class CaseError(Exception):
    pass


def read_words(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CaseError(f"{path}: cannot be read ({error})") from error
    words = []
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("//", 1)[0].strip().replace("_", "")
        if not line:
            continue
        if not re.fullmatch(r"[0-9a-fA-F]{1,16}", line):
            raise CaseError(f"{path}: line {number} is not a 64-bit hex word: {line!r}")
        words.append(int(line, 16))
    return words


def case_names(folder):
    if not folder.is_dir():
        raise CaseError(f"{folder}: no such folder")
    names = {}
    for path in folder.iterdir():
        if path.suffix in (".ops", ".exp"):
            names.setdefault(path.stem, set()).add(path.suffix)
    for name, suffixes in names.items():
        if suffixes != {".ops", ".exp"}:
            missing = ({".ops", ".exp"} - suffixes).pop()
            raise CaseError(f"{folder}: case {name} has no {missing} file")
    if not names:
        raise CaseError(f"{folder}: no case found")
    return set(names)


def compare(released, regenerated):
    old_names = case_names(released)
    new_names = case_names(regenerated)
    for name in sorted(old_names ^ new_names):
        where = released if name in old_names else regenerated
        raise CaseError(f"case {name} is present in {where} only")

    lines = []
    counts = {}
    for name in sorted(old_names):
        # a case whose operations changed is a different case, so its beats
        # can't be compared
        if read_words(released / f"{name}.ops") != read_words(regenerated / f"{name}.ops"):
            raise CaseError(f"case {name}: operations differ between {released} and {regenerated}")

        old = read_words(released / f"{name}.exp")
        new = read_words(regenerated / f"{name}.exp")
        counts[name] = 0
        for beat in range(max(len(old), len(new))):
            old_text = f"{old[beat]:016x}" if beat < len(old) else "-"
            new_text = f"{new[beat]:016x}" if beat < len(new) else "-"
            if old_text != new_text:
                lines.append(f"{name} beat {beat}: {old_text} -> {new_text}")
                counts[name] += 1
    summary = ", ".join(f"{name} {count}" for name, count in counts.items())
    lines.append(f"changed beats: {summary}, total {sum(counts.values())}")
    return lines


def main(argv):
    if len(argv) != 3:
        print(f"usage: {Path(argv[0]).name} RELEASED_CASES REGENERATED_CASES", file=sys.stderr)
        return 1
    try:
        lines = compare(Path(argv[1]), Path(argv[2]))
    except CaseError as error:
        print(f"changed_beats: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
