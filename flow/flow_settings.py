"""The flow's settings as the flow sees them: flow/settings.tcl sourced in tclsh with the caller's environment.

The settings hold conditions on the level (HIDDEN, FLOW_RELEASE), so reading their text would take a value
that the flow does not use. Each value comes back as its words, by array and key.
"""
import subprocess

ARRAYS = ("floorplan", "macro", "pins", "routing", "pdn", "place", "spare", "cts", "grt", "eco")
DUMP = """
source [lindex $argv 0]
foreach array {%s} {
  if {![array exists $array]} continue
  foreach key [lsort [array names $array]] {
    puts "$array\\t$key\\t[string map {"\\n" " " "\\t" " "} [set ${array}($key)]]"
  }
}
""" % " ".join(ARRAYS)


class SettingsError(Exception):
    pass


def read_settings(path):
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP, capture_output=True, text=True,
                                timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise SettingsError(f"cannot source {path}: {error}")
    if result.returncode != 0:
        raise SettingsError(f"cannot source {path}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        array, key, value = line.split("\t", 2)
        settings[(array, key)] = value.split()
    if not settings:
        raise SettingsError(f"no settings in {path}")
    return settings
