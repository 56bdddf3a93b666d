# ==============================================================================
#  conftest.py            Test markers of the model checks
# ==============================================================================


def pytest_configure(config):
    config.addinivalue_line("markers", "negative: a check run on a deliberately broken model")
