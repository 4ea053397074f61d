#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# a document that the README names, by its path from the project root
DOCUMENT_PATH = re.compile(r"(?<![\w/.-])((?:doc|runs|tools)/[\w./-]+\.(?:rst|txt|csv|png))")


def named_documents(readme):
    names = []
    for match in DOCUMENT_PATH.finditer(readme):
        name = match.group(1)
        if name not in names:
            names.append(name)
    return names


# a text with no more than a title and its underline is empty
def is_empty(path):
    if path.suffix == ".png":
        return path.stat().st_size == 0
    lines = [line for line in path.read_text(errors="replace").splitlines() if line.strip()]
    body = [line for line in lines if not re.fullmatch(r"([=\-~^*#])\1+", line.strip())]
    return len(body) <= 1


def configurations(root):
    names = sorted(path.name[: -len(".limits.toml")] for path in (root / "signoff").glob("*.limits.toml"))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--record", default="doc/signoff_record.rst")
    args = parser.parse_args()
    root = pathlib.Path(args.root)
    faults = []

    readme_path = root / "README.rst"
    if not readme_path.is_file():
        print(f"docs-check: FAIL, no {readme_path}")
        return 1
    readme = readme_path.read_text()
    documents = named_documents(readme)
    if args.record not in documents:
        faults.append(f"the README does not name {args.record}")
    for name in documents:
        path = root / name
        if not path.is_file():
            faults.append(f"{name} is named in the README but missing")
        elif is_empty(path):
            faults.append(f"{name} is named in the README but empty")

    # every configuration with locked limits has its own figures in the record
    names = configurations(root)
    if not names:
        faults.append("no signoff/*.limits.toml, so no configurations to look for")
    record_path = root / args.record
    if record_path.is_file():
        record = record_path.read_text()
        for name in names:
            if not re.search(rf"(?<![\w-]){re.escape(name)}(?![\w-])", record):
                faults.append(f"{args.record} leaves out configuration {name}")

    print(f"docs-check: {len(documents)} documents named in the README, configurations {', '.join(names) or 'none'}")
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"docs-check: FAIL, {len(faults)} faults")
        return 1
    print("docs-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
