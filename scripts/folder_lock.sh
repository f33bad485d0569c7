#!/bin/sh
# folder_lock.sh take|release FOLDER PID
# Holds FOLDER for one make run, named by the make process's id (the recipe
# shell's $PPID). take refuses, with exit 1, while another live process holds
# the folder; a holder that has ended leaves a stale lock, which take replaces.
# release removes the lock only if PID holds it.
set -u
action=$1 folder=$2 pid=$3
lock=$folder.lock
case $action in
take)
    mkdir -p "$(dirname "$lock")"
    for attempt in 1 2; do
        if mkdir "$lock" 2>/dev/null; then
            echo "$pid" > "$lock/pid"
            exit 0
        fi
        holder=$(cat "$lock/pid" 2>/dev/null || true)
        if [ -z "$holder" ]; then
            echo "FOLDER BUSY $folder: a run is taking it (no holder id yet)"
            exit 1
        fi
        if [ "$holder" = "$pid" ]; then
            exit 0
        fi
        if kill -0 "$holder" 2>/dev/null; then
            echo "FOLDER BUSY $folder: held by process $holder; run one at a time"
            exit 1
        fi
        echo "folder $folder: process $holder has ended, taking its stale lock"
        rm -rf "$lock"
    done
    echo "FOLDER BUSY $folder: lock could not be taken"
    exit 1
    ;;
release)
    holder=$(cat "$lock/pid" 2>/dev/null || true)
    if [ "$holder" = "$pid" ]; then
        rm -rf "$lock"
        exit 0
    fi
    echo "FOLDER LOCK $folder: held by '$holder', not by $pid"
    exit 1
    ;;
*)
    echo "usage: folder_lock.sh take|release FOLDER PID"
    exit 2
    ;;
esac
