# Model test set-up

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))


def expect_failure(check, *arguments, **keywords):
    """Run a check on a bad input and require it to fail."""
    with pytest.raises(AssertionError):
        check(*arguments, **keywords)
    print(f"    {check.__name__} rejects the bad input")


@pytest.fixture
def rejects():
    return expect_failure
