#!/usr/bin/env bash
# Debian packages that the build and its checks call beyond the machine's tools
set -euo pipefail

# command and the package that provides it
needed="tclsh:tcl8.6 bc:bc make:make git:git sha256sum:coreutils"

missing=""
for item in $needed; do
    command -v "${item%%:*}" > /dev/null || missing="$missing ${item#*:}"
done

if [ -n "$missing" ]; then
    echo "installing:$missing"
    export DEBIAN_FRONTEND=noninteractive
    apt-get update -q
    apt-get install -y -q --no-install-recommends $missing
fi

for item in $needed; do
    command -v "${item%%:*}" > /dev/null || { echo "install_packages.sh: ${item%%:*} is still missing" >&2; exit 1; }
done
echo "packages: all present"
