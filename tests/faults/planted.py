"""Output of a planted fault: a damaged copy of a built file, or the built file itself in a project copy."""

import os
import shutil


def open_target(target):
    """A temporary file beside the target, renamed over it by finish()."""
    # An existing file is replaced only in a real folder. Here build/ is a link to the team's
    # build, and writing through it would damage the routed chip that others read.
    folder = os.path.dirname(os.path.abspath(target))
    if os.path.exists(target) and os.path.realpath(folder) != folder:
        raise SystemExit(f"refusing to replace {target} through a symbolic link")
    os.makedirs(folder, exist_ok=True)
    return open(target + ".planted", "w")


def finish(target):
    os.replace(target + ".planted", target)


def copy_file(source, target):
    open_target(target).close()
    shutil.copyfile(source, target + ".planted")
    finish(target)
