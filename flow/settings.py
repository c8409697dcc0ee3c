"""Flow settings reader"""

import json
import os
import subprocess

DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {$name in {argv argv0 argc env errorInfo errorCode auto_path auto_index} || [string match tcl_* $name]} continue
    if {[array exists ::$name]} continue
    puts "$name\t[string map {"\n" " "} [set ::$name]]"
}
"""


def load(path="flow/settings.tcl"):
    """Evaluate the settings in tclsh and return them as strings by name."""
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP, text=True,
                            capture_output=True, env=os.environ, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.strip()
    return values


def number(values, name):
    return float(values[name])


def words(values, name):
    return values[name].split()


if __name__ == "__main__":
    print(json.dumps(load(), indent=1))
