#!/bin/sh
if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: mutate.sh NAME PATCH [RTL]"
  exit 2
fi
source=${3:-rtl}
out=build/formal/$1
if [ ! -d $source ]; then
  echo "PROOF ERROR $1: no RTL in $source"
  exit 1
fi
rm -rf $out
mkdir -p $out
cp -r $source $out/rtl
patch -s -p1 -d $out --no-backup-if-mismatch < $2 || {
  echo "PROOF ERROR $1: $2 does not apply"
  exit 1
}
if diff -rq $source $out/rtl > /dev/null; then
  echo "PROOF ERROR $1: $2 changed nothing"
  exit 1
fi
