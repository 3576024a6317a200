#!/bin/sh
# Runs a tool with the checkout bound to /mnt in a mount namespace of its own, from there, with only the
# variables given on the command line. The detailed placer's result depends on where the heap lies, and
# the working directory's name and the size of the environment move it: one legalization gave three
# different results from two directories and with a longer environment. Address randomization is off.
set -e
exec unshare -m sh -c 'mount --bind "$0" /mnt && cd /mnt && exec env -i PATH=/usr/local/bin:/usr/bin:/bin "$@"' "$(pwd)" "$@"
