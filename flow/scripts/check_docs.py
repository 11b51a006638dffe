#!/usr/bin/env python3
# ============================================================================
# check_docs.py
# Every reStructuredText document of the project parses without a message
# ============================================================================
# Reads each .rst file named on the command line (folders are searched for
# *.rst) with docutils, relative paths resolved from the file's own folder,
# and fails on any message of level warning or above: a malformed table, a
# block quote without its blank line, a missing included file. A missing
# docutils, an unreadable file or an empty file list fails too.

import pathlib
import sys

try:
    import docutils.core
    import docutils.nodes
    import docutils.utils
except ImportError:
    print("check_docs: FAIL: docutils is not installed")
    sys.exit(1)


def messages(path):
    """Messages of level warning or above from parsing one file."""
    # Nothing is printed or halts the parse: every message stays in the
    # document tree as a system_message node, and is read from there
    quiet = docutils.utils.Reporter.SEVERE_LEVEL + 1
    settings = {"report_level": quiet, "halt_level": quiet,
                "warning_stream": False, "file_insertion_enabled": True}
    document = docutils.core.publish_doctree(
        path.read_text(encoding="utf-8"), source_path=str(path),
        settings_overrides=settings)
    return [node.astext().splitlines()[0]
            for node in document.findall(docutils.nodes.system_message)
            if node["level"] >= docutils.utils.Reporter.WARNING_LEVEL]


def main(arguments):
    files = []
    for argument in arguments:
        path = pathlib.Path(argument)
        if path.is_dir():
            files.extend(sorted(path.rglob("*.rst")))
        elif path.is_file():
            files.append(path)
        else:
            print(f"check_docs: FAIL: {argument} does not exist")
            return 1
    if not files:
        print("check_docs: FAIL: no .rst file to read")
        return 1
    failures = []
    for path in files:
        try:
            failures.extend(messages(path))
        except Exception as error:  # a crash of the parser is a failure
            failures.append(f"{path}: parse stopped: {error}")
    for failure in failures:
        print(failure)
    verdict = "PASS" if not failures else "FAIL"
    print(f"check_docs: {verdict}: {len(files)} files, {len(failures)} messages")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
