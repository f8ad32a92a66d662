import os
import random
import sys

import pytest

# the repository root is appended, so a model package on PYTHONPATH is found first
repository = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
if repository not in sys.path:
    sys.path.append(repository)

import model.tables
import reference


@pytest.fixture(scope='session')
def tables():
    return model.tables.generate()


@pytest.fixture(scope='session')
def formula():
    return reference.formula_tables()


@pytest.fixture
def rng():
    return random.Random(1234)
