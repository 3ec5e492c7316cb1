#!/usr/bin/env python3
"""usage: check_docs.py FILE..."""
import io
import sys

import docutils.core
import docutils.utils


def main(paths):
    if not paths:
        sys.exit(__doc__)
    failed = 0
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            docutils.core.publish_doctree(text, source_path=path,
                                          settings_overrides={"halt_level": 2, "report_level": 2,
                                                              "warning_stream": io.StringIO()})
        except docutils.utils.SystemMessage as message:
            print(str(message).splitlines()[0])
            failed += 1
    print(f"check_docs: {len(paths) - failed} of {len(paths)} manuals parse cleanly")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
