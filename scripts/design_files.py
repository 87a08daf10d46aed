# Design description file lists

import argparse
import json
import re
import sys
from pathlib import Path

PACKAGE = "rtl/cgra_pkg.sv"
BENCH = "tb/*.sv"


def modules(root):
    return {path.stem: path for path in sorted((root / "rtl").glob("*.sv")) if path.as_posix() != (root / PACKAGE).as_posix()}


def children(path, names):
    code = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    return {name for name in names if re.search(rf"^\s*{name}\s*(?:#\s*\(|\w+\s*(?:\[[^\]]*\]\s*)?\()", code, re.M)}


def below(top, found):
    seen, waiting = set(), [top]
    while waiting:
        name = waiting.pop()
        if name in seen or name not in found:
            continue
        seen.add(name)
        waiting += children(found[name], set(found) - {name})
    return seen


def main():
    parser = argparse.ArgumentParser(description="Holds the file lists of designs/*.json to the RTL hierarchy.")
    parser.add_argument("--write", action="store_true", help="rewrite the lists instead of checking them")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    found = modules(root)
    for top in ("cgra_top", "cgra_row"):
        if top not in found:
            print(f"FAIL  {top}: no rtl/{top}.sv")
            return 1

    # Derive each level's lists from the hierarchy
    spine_tree, tile_tree = below("cgra_top", found), below("cgra_row", found)
    unused = sorted(set(found) - spine_tree)
    wanted = {
        "cgra_top": {"files": [PACKAGE] + [f"rtl/{name}.sv" for name in sorted(spine_tree)], "bench": [BENCH]},
        "cgra_row": {"files": [PACKAGE] + [f"rtl/{name}.sv" for name in sorted(tile_tree)],
                     "bench": [f"rtl/{name}.sv" for name in sorted(spine_tree - tile_tree)] + [BENCH]},
    }
    print(f"design files: {len(spine_tree)} modules under cgra_top, {len(tile_tree)} under cgra_row", flush=True)
    failed = bool(unused)
    if unused:
        print(f"FAIL  rtl: modules that cgra_top does not reach: {', '.join(unused)}")

    # Compare or rewrite each description
    for top, lists in wanted.items():
        path = root / "designs" / f"{top}.json"
        table = json.loads(path.read_text())
        stated = {"files": table.get("files"), "bench": table.get("bench", {}).get("files")}
        if args.write:
            table["files"] = lists["files"]
            table["bench"]["files"] = lists["bench"]
            path.write_text(json.dumps(table, indent=2) + "\n")
            print(f"wrote {path.relative_to(root)}")
            continue
        for key in ("files", "bench"):
            missing = [name for name in lists[key] if name not in (stated[key] or [])]
            extra = [name for name in stated[key] or [] if name not in lists[key]]
            same = not missing and not extra and stated[key] == lists[key]
            text = f"{len(lists[key])} files" if same else f"missing {missing or 'none'}, extra {extra or 'none'}, or out of order"
            print(f"{'PASS' if same else 'FAIL'}  {top}/{key}: {text}")
            failed |= not same
    if failed and not args.write:
        print("design files: run python3 scripts/design_files.py --write to renew the lists")
    return 1 if failed and not args.write else 0


if __name__ == "__main__":
    sys.exit(main())
