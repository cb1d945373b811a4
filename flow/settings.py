# Flow settings for Python stages

import os
import sys

from openroad import Design, Tech


def fail(message):
    print(f"error: {message}", flush=True)
    sys.exit(1)


_sessions = []


def open_design(database=None):
    """Read the stage's input database and the level's Tcl settings."""
    # Keep the Tech object alive, because the design's database goes with it.
    tech = Tech()
    design = Design(tech)
    _sessions.append(tech)
    design.readDb(database or os.environ["IN_DB"])
    design.evalTclString("source flow/platform.tcl")
    design.evalTclString(f"source flow/{os.environ['LEVEL']}/settings.tcl")
    return design


def save_design(design):
    design.writeDb(os.environ["OUT_DB"])
    print(f"wrote {os.environ['OUT_DB']}", flush=True)


class Settings:
    def __init__(self, design):
        self.design = design

    def value(self, expression):
        return self.design.evalTclString(f"set flow_value {expression}")

    def number(self, name):
        return float(self.value(f"${name}"))

    def items(self, expression):
        count = int(self.design.evalTclString(f"llength {expression}"))
        return [self.value(f"[lindex {expression} {index}]") for index in range(count)]
