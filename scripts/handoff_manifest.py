"""Write the hand-off manifest: each file with its size, sha256, commit and make target."""
import argparse
import hashlib
import os
import subprocess
import sys


def commit():
    """HEAD, with -dirty where the work tree differs from it."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("entries", nargs="+", metavar="TARGET=FILE", help="a file in the folder and the target that made it")
    args = parser.parse_args()

    revision = commit()
    rows = []
    for entry in args.entries:
        target, name = entry.split("=", 1)
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"manifest: {path} is missing or empty")
        rows.append((name, os.path.getsize(path), digest(path), revision, target))
        print(f"manifest: {name} {rows[-1][1]} bytes", flush=True)
    listed = {row[0] for row in rows} | {os.path.basename(args.out)}
    unlisted = sorted(set(os.listdir(args.dir)) - listed)
    if unlisted:
        sys.exit(f"manifest: {args.dir} holds files that no target made: {', '.join(unlisted)}")
    with open(args.out, "w") as out:
        out.write("file\tbytes\tsha256\tcommit\ttarget\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    print(f"manifest: {len(rows)} files at {revision} in {args.out}")


if __name__ == "__main__":
    main()
