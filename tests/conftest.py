def pytest_configure(config):
    config.addinivalue_line("markers", "placed: reads a placed database named by KBMR_PLACED_DB")
