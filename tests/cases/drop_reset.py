"""A copy of the RTL with one line of a reset branch taken out"""

import argparse
import json
import pathlib
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="RTL file that loses the line")
    parser.add_argument("--line", required=True, help="the line, without its indent")
    parser.add_argument("out", help="folder of the copy")
    arguments = parser.parse_args()

    design = json.load(open("design.json"))
    out = pathlib.Path(arguments.out)
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Sources and includes, flat
    sources = [pathlib.Path(name) for name in design["files"]]
    for folder in design["inc"] or []:
        sources += sorted(pathlib.Path(folder).glob("*.svh"))
    for source in sources:
        shutil.copy(source, out / source.name)

    target = out / pathlib.Path(arguments.file).name
    lines = target.read_text().splitlines(keepends=True)
    hits = [number for number, line in enumerate(lines) if line.strip() == arguments.line]
    if len(hits) != 1:
        sys.exit(f"drop_reset: '{arguments.line}' is in {arguments.file} {len(hits)} times, not once")
    del lines[hits[0]]
    target.write_text("".join(lines))

    with open(out / "files.f", "w") as listing:
        listing.write(f"-I{out}\n")
        listing.writelines(f"{out / pathlib.Path(name).name}\n" for name in design["files"])
    print(f"drop_reset: line {hits[0] + 1} of {arguments.file} taken out: {arguments.line}")


if __name__ == "__main__":
    main()
