# ============================================================================
# test_documents.py : reStructuredText documents parse cleanly
# ============================================================================
import io
from pathlib import Path

import docutils.core
import pytest
from docutils.parsers.rst import Directive, directives

ROOT = Path(__file__).resolve().parents[2]


# The documentation index is built with Sphinx, whose toctree plain docutils
# does not know
class Toctree(Directive):
    has_content = True
    option_spec = {"maxdepth": directives.unchanged, "caption": directives.unchanged}

    def run(self):
        return []


directives.register_directive("toctree", Toctree)


def problems(text):
    stream = io.StringIO()
    docutils.core.publish_doctree(
        text, settings_overrides={"report_level": 2, "halt_level": 5, "warning_stream": stream})
    return stream.getvalue()


# Every document of the checkout, outside the build folder
def documents():
    names = sorted(str(path.relative_to(ROOT)) for path in ROOT.rglob("*.rst")
                   if not path.relative_to(ROOT).parts[0].startswith(("build", ".")))
    assert names, "no documents found"
    return names


@pytest.mark.parametrize("name", documents())
def test_document_parses(name):
    report = problems((ROOT / name).read_text())
    assert report == "", report


# A table row whose text runs into the column gap
def test_malformed_table_fails():
    text = "Title\n=====\n\n=====  =====\nA      B\n=====  =====\nlonger text  x\n=====  =====\n"
    assert "Malformed table" in problems(text)


def test_short_title_rule_fails():
    text = "=====\nA longer title\n=====\n\nBody.\n"
    assert "Title overline too short" in problems(text)
