# Released flow scripts for the four-lane derivative

import importlib.util
import os
import sys

RELEASED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "flow")
PREFIX = os.environ.get("BTF_PREFIX", "u_btf.")


def load(name):
    """Load scripts/flow/NAME.py, unchanged, as the module NAME."""
    if name in sys.modules:
        return sys.modules[name]
    spec = importlib.util.spec_from_file_location(name, os.path.join(RELEASED, f"{name}.py"))
    module = importlib.util.module_from_spec(spec)
    sys.modules[name] = module
    spec.loader.exec_module(module)
    return module


def strip_prefix(module):
    """Let a released script read the derivative's names as the block's own, without the top's u_btf."""
    released_plain = module.plain

    def plain(name):
        name = released_plain(name)
        return name[len(PREFIX):] if name.startswith(PREFIX) else name

    module.plain = plain
    return module
