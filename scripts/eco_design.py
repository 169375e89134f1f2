#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py     design file of the revision-1 sources
# ----------------------------------------------------------------------

import argparse
import json


def moved(path, source):
    for folder in ("rtl/", "tb/", "model/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder holding the patched rtl, tb and model")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    design["files"] = [moved(path, args.source) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.source) for path in bench["files"]]
    bench["inc"] = [moved(path + "/", args.source).rstrip("/") for path in bench["inc"]]
    design["model"] = moved(design["model"], args.source)

    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
