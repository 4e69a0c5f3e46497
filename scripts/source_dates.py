#!/usr/bin/env python3
"""Dates each tracked file by the last commit that changed its content.

A checkout laid anew gives every file the time of the checkout, and make would then redo every
stage. With each unmodified tracked file dated by the last commit that changed it, a stage is redone
when the content of one of its inputs changed after the stage was built, and not because the files
were written again. Files with uncommitted changes, and files outside git, keep their own time.
The Makefile runs this script before it reads any rule.
"""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def main():
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    try:
        tracked = set(git("ls-files", "-z").split("\0")) - {""}
        changed = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
        log = git("log", "--format=T %ct", "--name-only", "--no-renames", "HEAD")
    except (OSError, subprocess.CalledProcessError) as error:
        # Outside a git checkout every file keeps its own time, as make has always read it
        print(f"source_dates: not dated ({error})", file=sys.stderr)
        return 0
    dates = {}
    when = None
    for line in log.splitlines():
        if line.startswith("T "):
            when = int(line[2:])
        elif line and line not in dates:
            dates[line] = when
    for name in tracked - changed:
        if name in dates and os.path.lexists(name):
            stat = os.lstat(name)
            if int(stat.st_mtime) != dates[name]:
                os.utime(name, (dates[name], dates[name]), follow_symlinks=False)
    return 0


if __name__ == "__main__":
    sys.exit(main())
