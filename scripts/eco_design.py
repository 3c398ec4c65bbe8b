"""Design description of the patched copy."""

import argparse
import json
import pathlib


# Sign-off reads design.json's paths from the project's root, so every path
# of the copy gets the copy's folder in front.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--prefix", required=True)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    prefix = args.prefix.rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefix + name for name in bench.get(key) or []]
    args.design.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_design: {len(design['files'])} sources and {len(bench['files'])} bench files under {prefix}")


if __name__ == "__main__":
    main()
