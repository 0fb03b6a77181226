#!/usr/bin/env bash
# the four tools come from no package registry, so a missing one is reported and not installed
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed"
    status=1
  fi
done
[ "$status" = 0 ] || exit 1

gatesyn --version | head -1
laypnr -version | head -1
poppy --version | head -1
eqcheck --version | head -1
