#!/bin/sh
if [ $# -ne 2 ]; then
  echo "usage: mutate.sh NAME PATCH"
  exit 2
fi
out=build/formal/$1
rm -rf $out
mkdir -p $out
cp -r rtl $out/rtl
patch -s -p1 -d $out --no-backup-if-mismatch < $2 || {
  echo "PROOF ERROR $1: $2 does not apply"
  exit 1
}
if diff -rq rtl $out/rtl > /dev/null; then
  echo "PROOF ERROR $1: $2 changed nothing"
  exit 1
fi
