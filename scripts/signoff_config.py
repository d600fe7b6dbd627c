# ---------------------------------------------------------------------------
# signoff_config.py   Settings read from a sign-off configuration
# ---------------------------------------------------------------------------

import tomllib
from pathlib import Path


def power_sources(path):
    """The [power] sources of a configuration or of a file that it includes."""
    config = tomllib.loads(Path(path).read_text())
    if "sources" in config.get("power", {}):
        return config["power"]["sources"]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found = power_sources(name)
        if found:
            return found
    return None
