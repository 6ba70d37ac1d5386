import json
import os
import subprocess

# every variable that flow/settings.tcl sets, as strings and Tcl lists
DUMP = r'''
source [lindex $argv 0]
set names [lsort [info vars]]
set pairs {}
foreach name $names {
  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive tcl_version tcl_patchLevel tcl_library tcl_pkgPath tcl_platform auto_path errorCode errorInfo}} {
    continue
  }
  set value [set $name]
  lappend pairs "\"$name\": \"[string map {\\ \\\\ \" \\\" \n { } \t { }} $value]\""
}
puts "{[join $pairs ,]}"
'''


def load(path=None):
    path = path or os.path.join(os.path.dirname(os.path.abspath(__file__)), 'settings.tcl')
    result = subprocess.run(['tclsh', '/dev/stdin', path], input=DUMP, capture_output=True, text=True,
                            check=True)
    return json.loads(result.stdout)


def split(value):
    """A Tcl list as a Python list of words, without nested braces."""
    return value.replace('{', ' ').replace('}', ' ').split()


def pairs(value):
    words = split(value)
    return dict(zip(words[0::2], words[1::2]))


def table(value):
    """A Tcl list of name {words} pairs as a dictionary of word lists."""
    import re
    return {name: body.split() for name, body in re.findall(r'(\S+)\s*\{([^{}]*)\}', value)}
